#!/usr/bin/env python3
"""Derive the four halfband stages of the Dockage-WTO decimator.

Run from the repository root:

    python3 model/halfband_design.py

It prints the response and schedule figures, and writes
model/halfband_coefficients.json and rtl/wto_halfband_rom.v. It exits with
status 1 if any bound is missed.
"""

import json
import math
import os
import sys

# the products are small, so BLAS threads only add overhead
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
JSON_PATH = os.path.join(ROOT, "model", "halfband_coefficients.json")
ROM_PATH = os.path.join(ROOT, "rtl", "wto_halfband_rom.v")

# bounds
OUTPUT_RATE = 48000.0
INPUT_RATES = [768000.0, 384000.0, 192000.0, 96000.0]
PASSBAND_EDGE = 20000.0
PASSBAND_LIMIT_DB = 0.1
REJECTION_DB = 70.0

# arithmetic
COEFFICIENT_BITS = 18
FRACTION_BITS = 17
SAMPLE_BITS = 24

# schedule
FRAME_CYCLES = 2048
TICK_CYCLES = 128
ACCESS_LIMIT = 1900
DELAY_WORDS = 1024
BUS_RANGE = range(6, 11)
INPUTS_PER_FRAME = [16, 8, 4, 2]

# engine latency from a read request to its result write request, in edges
RESULT_LATENCY = 7

# ticks of input that stage 1 keeps ahead of its reads
STAGE1_LEAD_TICKS = 6
GAPS = [0, 1, 37, 700]

MAX_K = 40
GRID_POINTS = 4000


def basis(omega, k_count):
    """2 cos((2k - 1) w) for k = 1..K, one column per k."""
    orders = 2 * np.arange(1, k_count + 1) - 1
    return 2.0 * np.cos(np.outer(omega, orders))


def remez_halfband(k_count, passband_edge):
    """Minimax halfband: 0.5 + sum a_k 2 cos((2k-1) w) close to 1 on [0, wp].

    The halfband symmetry H(pi - w) = 1 - H(w) turns the passband error into
    the stopband error, so one band is enough.
    """
    grid = np.linspace(0.0, passband_edge, GRID_POINTS)
    matrix = basis(grid, k_count)
    extremal = np.linspace(0, GRID_POINTS - 1, k_count + 1).astype(int)
    coefficients = np.zeros(k_count)
    for _ in range(100):
        signs = (-1.0) ** np.arange(k_count + 1)
        system = np.hstack([matrix[extremal], signs[:, None]])
        solution = np.linalg.solve(system, np.full(k_count + 1, 0.5))
        coefficients = solution[:k_count]
        level = abs(solution[k_count])
        error = matrix @ coefficients - 0.5

        # local extrema of the error, with both band edges
        candidates = [0]
        for n in range(1, GRID_POINTS - 1):
            if (error[n] >= error[n - 1] and error[n] >= error[n + 1]) or \
               (error[n] <= error[n - 1] and error[n] <= error[n + 1]):
                candidates.append(n)
        candidates.append(GRID_POINTS - 1)

        # keep the largest of each run of one sign
        alternating = []
        for n in candidates:
            if alternating and np.sign(error[n]) == np.sign(error[alternating[-1]]):
                if abs(error[n]) > abs(error[alternating[-1]]):
                    alternating[-1] = n
            else:
                alternating.append(n)
        while len(alternating) > k_count + 1:
            if abs(error[alternating[0]]) < abs(error[alternating[-1]]):
                alternating.pop(0)
            else:
                alternating.pop()
        if len(alternating) < k_count + 1:
            break
        new_extremal = np.array(alternating)
        peak = np.max(np.abs(error))
        if np.array_equal(new_extremal, extremal) or peak - level < 1e-12 * max(peak, 1e-30):
            break
        extremal = new_extremal
    return coefficients


def quantize(coefficients, rate):
    """Round to FRACTION_BITS, then step single taps by one LSB while that
    lowers the worst error of the stage."""
    scale = 1 << FRACTION_BITS
    quantized = [int(round(value * scale)) for value in coefficients]

    def worst(outer):
        deviation, rejection = stage_figures(impulse_response(outer), rate)
        return -rejection

    best = worst(quantized)
    improved = True
    while improved:
        improved = False
        for k in range(len(quantized)):
            for step in (1, -1):
                trial = list(quantized)
                trial[k] += step
                score = worst(trial)
                if score < best - 1e-9:
                    quantized = trial
                    best = score
                    improved = True
    return quantized


def impulse_response(outer):
    """Full 4K-1 taps from the K unique outer taps, center 2^(F-1)."""
    k_count = len(outer)
    length = 4 * k_count - 1
    center = 2 * k_count - 1
    taps = [0] * length
    taps[center] = 1 << (FRACTION_BITS - 1)
    for k, value in enumerate(outer, start=1):
        taps[center - (2 * k - 1)] = value
        taps[center + (2 * k - 1)] = value
    return taps


def frequency_response(taps, rate, frequencies):
    taps = np.array(taps, dtype=float) / (1 << FRACTION_BITS)
    n = np.arange(len(taps))
    omega = 2.0 * math.pi * np.asarray(frequencies) / rate
    return np.abs(np.exp(-1j * np.outer(omega, n)) @ taps)


def stage_figures(taps, rate):
    """Passband deviation and rejection of one stage, in dB."""
    passband = np.linspace(0.0, PASSBAND_EDGE, 2001)
    stopband = np.linspace(rate / 2 - PASSBAND_EDGE, rate / 2, 2001)
    gain = frequency_response(taps, rate, passband)
    leak = frequency_response(taps, rate, stopband)
    deviation = np.max(np.abs(20.0 * np.log10(gain)))
    rejection = -20.0 * np.log10(max(np.max(leak), 1e-300))
    return deviation, rejection


def coefficient_limit_ok(taps):
    low = -(1 << (COEFFICIENT_BITS - 1))
    high = (1 << (COEFFICIENT_BITS - 1)) - 1
    return all(low <= value <= high for value in taps)


def design_stage(rate):
    """Shortest K whose quantized halfband meets both bounds at this rate."""
    edge = 2.0 * math.pi * PASSBAND_EDGE / rate
    for k_count in range(1, MAX_K + 1):
        ideal = remez_halfband(k_count, edge)
        outer = quantize(ideal, rate)
        taps = impulse_response(outer)
        deviation, rejection = stage_figures(taps, rate)
        ideal_taps = impulse_response([value * (1 << FRACTION_BITS) for value in ideal])
        _, ideal_rejection = stage_figures(ideal_taps, rate)
        if rejection >= REJECTION_DB and deviation <= PASSBAND_LIMIT_DB and coefficient_limit_ok(taps):
            return {
                "K": k_count,
                "outer": outer,
                "taps": taps,
                "deviation_db": deviation,
                "rejection_db": rejection,
                "ideal_rejection_db": ideal_rejection,
            }
    raise SystemExit("no halfband up to K = %d meets the bounds at %.0f Hz" % (MAX_K, rate))


def cascade_figures(stages):
    """Passband of the cascade, and the worst leak into 0..20 kHz at the output."""
    passband = np.linspace(0.0, PASSBAND_EDGE, 4001)
    total = np.ones_like(passband)
    for stage, rate in zip(stages, INPUT_RATES):
        total *= frequency_response(stage["taps"], rate, passband)
    deviation = np.max(np.abs(20.0 * np.log10(total)))

    # every input frequency that lands in 0..20 kHz after the last stage
    frequencies = np.linspace(0.0, INPUT_RATES[0] / 2, 384001)
    folded = np.abs(((frequencies + OUTPUT_RATE / 2) % OUTPUT_RATE) - OUTPUT_RATE / 2)
    aliased = (folded <= PASSBAND_EDGE) & (frequencies > PASSBAND_EDGE)
    gain = np.ones_like(frequencies)
    for stage, rate in zip(stages, INPUT_RATES):
        gain *= frequency_response(stage["taps"], rate, frequencies)
    leak = np.max(gain[aliased])
    return deviation, -20.0 * np.log10(leak)


def accumulator_bits(stages):
    """Signed width that holds every partial sum of a full-scale input."""
    largest = 0
    for stage in stages:
        largest = max(largest, sum(abs(value) for value in stage["taps"]))
    bound = largest * (1 << (SAMPLE_BITS - 1))
    return bound.bit_length() + 1


def read_order(k_count):
    """Tap of each read of one output: the 2K odd-branch samples from newest
    to oldest, then the center sample."""
    order = []
    for i in range(2 * k_count):
        order.append(k_count - i if i < k_count else i - k_count + 1)
    order.append(0)
    return order


def per_bus_accesses(k_values):
    writes = sum(INPUTS_PER_FRAME)
    reads = sum((INPUTS_PER_FRAME[s] // 2) * (2 * k_values[s] + 1) for s in range(4))
    return writes, reads


# schedule of the engine


def simulate_schedule(k_values, num_buses, frames, gap=0):
    """Cycle model of the decimator's scheduler, register for register.

    A dump comes every TICK_CYCLES cycles, with `gap` idle cycles between
    frames. In each cycle the port takes a result write, else an input write
    of the newest dump, else an engine read. The engine starts a tick's work
    one cycle after that tick's input writes are done, and a read's result
    reaches the result register RESULT_LATENCY - 1 edges later. Returns the
    worst lag in ticks of a stage-1 read behind the newest dump, the worst
    count of ticks waiting, the worst and best cycles from a frame's last
    dump to its result_last, and the busiest frame's port cycles.
    """
    dump_cycles = set()
    last_dumps = []
    time = 10
    for frame in range(frames):
        for tick in range(16):
            dump_cycles.add(time)
            time += TICK_CYCLES
        last_dumps.append(time - TICK_CYCLES)
        time += gap
    end = time + 4000

    input_busy = False
    input_bus = 0
    ticks_ready = 0
    engine_tick = 0
    engine_run = False
    engine_stage = 0
    engine_bus = 0
    engine_tap = 0
    tags = [None] * (RESULT_LATENCY - 2)
    finished = None
    result_write = False
    result_last = False
    delay_en = False
    dumps_seen = 0
    worst_lag = 0
    worst_ready = 0
    last_results = []
    port = []

    for cycle in range(end):
        dump_valid = cycle in dump_cycles
        if result_last:
            last_results.append(cycle)
        if delay_en:
            port.append(cycle)

        input_write = input_busy and not result_write
        engine_read = engine_run and not result_write and not input_busy
        center = engine_tap == 2 * k_values[engine_stage]
        job_done = engine_read and center
        stage_done = job_done and engine_bus == num_buses - 1
        more = engine_stage < 3 and (engine_tick % 16) >> (engine_stage + 1) & 1
        tick_done = stage_done and not more
        input_done = input_write and input_bus == num_buses - 1
        consume = not engine_run and ticks_ready > 0 and engine_tick % 2 == 0
        if engine_read and engine_stage == 0:
            worst_lag = max(worst_lag, dumps_seen - 1 - engine_tick)

        next_delay_en = result_write or input_busy or engine_run
        next_tags = [(engine_stage, engine_bus, center) if engine_read else None] + tags[:-1]
        next_finished = tags[-1] if tags[-1] is not None and tags[-1][2] else None
        next_result_write = finished is not None and finished[0] < 3
        next_result_last = finished is not None and finished[0] == 3 and finished[1] == num_buses - 1

        if dump_valid:
            input_busy = True
            input_bus = 0
            dumps_seen += 1
        elif input_write:
            input_bus += 1
        if input_done:
            input_busy = False
        start = not engine_run and ticks_ready > 0
        ticks_ready += int(input_done) - int(tick_done or consume)
        if start:
            if engine_tick % 2:
                engine_run = True
                engine_stage = engine_bus = engine_tap = 0
            else:
                engine_tick += 1
        if engine_read:
            engine_tap = 0 if center else engine_tap + 1
            if job_done:
                engine_bus = 0 if engine_bus == num_buses - 1 else engine_bus + 1
            if stage_done:
                engine_stage = (engine_stage + 1) % 4
            if tick_done:
                engine_run = False
                engine_tick += 1

        delay_en = next_delay_en
        tags = next_tags
        finished = next_finished
        result_write = next_result_write
        result_last = next_result_last
        worst_ready = max(worst_ready, ticks_ready)

    latencies = [done - dump for done, dump in zip(last_results, last_dumps)]
    busiest = 0
    for first, second in zip(last_dumps, last_dumps[1:]):
        busiest = max(busiest, sum(1 for c in port if first < c <= second))
    return worst_lag, worst_ready, max(latencies), min(latencies), busiest


def buffer_depths(k_values, lag):
    """Words per bus of each stage's two branches, stage 1 widened by the lag."""
    depths = []
    for stage, k_count in enumerate(k_values):
        extra_odd = lag // 2 if stage == 0 else 0
        extra_even = (lag + 1) // 2 if stage == 0 else 0
        depths.append((2 * k_count + extra_odd, k_count + extra_even))
    return depths


def write_rom(stages, path):
    lines = []
    lines.append("// generated by model/halfband_design.py, do not edit")
    lines.append("module wto_halfband_rom (")
    lines.append("  input  wire [1:0]  stage,")
    lines.append("  input  wire [4:0]  tap,")
    lines.append("  output reg  signed [%d:0] coefficient" % (COEFFICIENT_BITS - 1))
    lines.append(");")
    lines.append("")
    lines.append("  // tap counts the reads of one output, odd branch newest first, center last")
    lines.append("  always @(*) begin")
    lines.append("    case ({stage, tap})")
    for number, stage in enumerate(stages):
        for position, k in enumerate(read_order(stage["K"])):
            value = stage["outer"][k - 1] if k else 1 << (FRACTION_BITS - 1)
            literal = "%d'sd%d" % (COEFFICIENT_BITS, value) if value >= 0 else \
                "-%d'sd%d" % (COEFFICIENT_BITS, -value)
            lines.append("      {2'd%d, 5'd%d}: coefficient = %s;" % (number, position, literal))
    lines.append("      default: coefficient = %d'sd0;" % COEFFICIENT_BITS)
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    failed = False
    stages = []
    print("halfband stages, %d-bit coefficients with %d fraction bits" % (COEFFICIENT_BITS, FRACTION_BITS))
    print("stage  input kHz  K   length  passband dB  rejection dB  (unquantized)")
    for number, rate in enumerate(INPUT_RATES, start=1):
        stage = design_stage(rate)
        stage["rate"] = rate
        stages.append(stage)
        print("%5d  %9.0f  %2d  %6d  %11.5f  %12.2f  (%.2f)" % (
            number, rate / 1000, stage["K"], 4 * stage["K"] - 1,
            stage["deviation_db"], stage["rejection_db"], stage["ideal_rejection_db"]))

    # one K shorter must fail, for each stage
    for number, stage in enumerate(stages, start=1):
        if stage["K"] > 1:
            edge = 2.0 * math.pi * PASSBAND_EDGE / stage["rate"]
            shorter_ideal = remez_halfband(stage["K"] - 1, edge)
            shorter = impulse_response(quantize(shorter_ideal, stage["rate"]))
            _, rejection = stage_figures(shorter, stage["rate"])
            _, ideal = stage_figures(impulse_response([v * (1 << FRACTION_BITS) for v in shorter_ideal]), stage["rate"])
            print("stage %d with K = %d: rejection %.2f dB (unquantized %.2f)" % (
                number, stage["K"] - 1, rejection, ideal))
            if rejection >= REJECTION_DB:
                failed = True

    deviation, leak = cascade_figures(stages)
    print("cascade passband 0..20 kHz: deviation %.5f dB (limit %.1f)" % (deviation, PASSBAND_LIMIT_DB))
    print("cascade rejection of everything folding into 0..20 kHz: %.2f dB (limit %.0f)" % (leak, REJECTION_DB))
    if deviation > PASSBAND_LIMIT_DB or leak < REJECTION_DB:
        failed = True
    accumulator = accumulator_bits(stages)
    print("accumulator: %d bits signed" % accumulator)

    k_values = [stage["K"] for stage in stages]
    writes, reads = per_bus_accesses(k_values)
    print("per bus and frame: %d writes, %d reads, %d accesses" % (writes, reads, writes + reads))

    depths = buffer_depths(k_values, STAGE1_LEAD_TICKS)
    bus_words = sum(odd + even for odd, even in depths)
    offsets = []
    offset = 0
    for odd, even in depths:
        offsets.append((offset, offset + odd))
        offset += odd + even
    print("words per bus: %d" % bus_words)
    for number, ((odd, even), (odd_base, even_base)) in enumerate(zip(depths, offsets), start=1):
        print("  stage %d: odd branch %2d words at %2d, even branch %2d words at %2d" % (
            number, odd, odd_base, even, even_base))

    print("NUM_BUSES  accesses  limit  words  limit  lag  waiting  latency (back to back)")
    rows = []
    for num_buses in BUS_RANGE:
        accesses = num_buses * (writes + reads)
        words = num_buses * bus_words
        lag = 0
        waiting = 0
        for gap in GAPS:
            figures = simulate_schedule(k_values, num_buses, 8, gap)
            lag = max(lag, figures[0])
            waiting = max(waiting, figures[1])
            if gap == 0:
                latency, first_latency, busy = figures[2], figures[3], figures[4]
        print("%9d  %8d  %5d  %5d  %5d  %3d  %7d  %4d (first frame %d)" % (
            num_buses, accesses, ACCESS_LIMIT, words, DELAY_WORDS, lag, waiting, latency, first_latency))
        if accesses > ACCESS_LIMIT or words > DELAY_WORDS or busy != accesses or lag > STAGE1_LEAD_TICKS:
            failed = True
        rows.append({"num_buses": num_buses, "accesses": accesses, "words": words,
                     "stage1_lag_ticks": lag, "ticks_waiting": waiting,
                     "last_dump_to_result_last_cycles": latency})

    design = {
        "note": "generated by model/halfband_design.py, do not edit",
        "coefficient_bits": COEFFICIENT_BITS,
        "fraction_bits": FRACTION_BITS,
        "sample_bits": SAMPLE_BITS,
        "accumulator_bits": accumulator,
        "rounding": "(sum + 2^(fraction_bits-1)) >> fraction_bits, then saturated to sample_bits",
        "stages": [],
        "cascade": {"passband_deviation_db": round(deviation, 6), "rejection_db": round(leak, 3)},
        "delay_line": {"words_per_bus": bus_words,
                       "branches": [{"odd_words": odd, "odd_offset": odd_base,
                                     "even_words": even, "even_offset": even_base}
                                    for (odd, even), (odd_base, even_base) in zip(depths, offsets)],
                       "schedule": rows},
    }
    for number, stage in enumerate(stages, start=1):
        design["stages"].append({
            "stage": number,
            "input_rate_hz": int(stage["rate"]),
            "K": stage["K"],
            "length": 4 * stage["K"] - 1,
            "outer": stage["outer"],
            "taps": stage["taps"],
            "passband_deviation_db": round(stage["deviation_db"], 6),
            "rejection_db": round(stage["rejection_db"], 3),
        })
    with open(JSON_PATH, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    write_rom(stages, ROM_PATH)
    print("wrote %s and %s" % (os.path.relpath(JSON_PATH, ROOT), os.path.relpath(ROM_PATH, ROOT)))
    if failed:
        print("FAIL: a bound is missed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
