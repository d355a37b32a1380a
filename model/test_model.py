# runs under pytest or as a plain script

import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wto_model as wto

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def must_fail(check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError("%s passed a wrong input" % check.__name__)


# SEC-DED

# data, word: one data bit at position 3 sets c0 and c1, the last at position 63 sets every check bit
KNOWN_WORDS = [
    (0, 0x0000000000000000),
    (1 << 0, 0x8600000000000001),
    (1 << 1, 0x8A00000000000002),
    (1 << 56, 0xFF00000000000000),
    ((1 << 57) - 1, 0xFFFFFFFFFFFFFFFF),
]


def reference_check_bits(data):
    # xor of the hamming positions of the set data bits
    syndrome = 0
    bit = 0
    for position in range(1, 64):
        if position & (position - 1):
            if data >> bit & 1:
                syndrome ^= position
            bit += 1
    return syndrome


def check_known_words(encode, words):
    for data, word in words:
        assert encode(data) == word, "data %015x encodes to %016x, not %016x" % (data, encode(data), word)
        assert (encode(data) >> 57) & 0x3F == reference_check_bits(data)


def check_single_errors(encode, decode, data):
    word = encode(data)
    assert decode(word) == (data, "ok")
    for bit in range(64):
        corrected, outcome = decode(word ^ (1 << bit))
        assert outcome == "corrected", "bit %d gives %s" % (bit, outcome)
        assert corrected == data, "bit %d is not corrected" % bit


def check_double_errors(encode, decode, data, pairs):
    word = encode(data)
    for first, second in pairs:
        _, outcome = decode(word ^ (1 << first) ^ (1 << second))
        assert outcome == "double", "bits %d and %d give %s" % (first, second, outcome)


def test_secded_known_words():
    check_known_words(wto.secded_encode, KNOWN_WORDS)
    wrong = list(KNOWN_WORDS)
    wrong[2] = (wrong[2][0], wrong[2][1] ^ (1 << 60))
    must_fail(check_known_words, wto.secded_encode, wrong)


def test_secded_every_single_error():
    data = 0x0123456789ABCDE & ((1 << 57) - 1)
    check_single_errors(wto.secded_encode, wto.secded_decode, data)
    must_fail(check_single_errors, wto.secded_encode, lambda word: wto.secded_decode(word & ~(1 << 63)), data)


def test_secded_double_errors():
    pairs = [(0, 1), (0, 63), (56, 57), (57, 62), (62, 63), (10, 40), (3, 4)]
    check_double_errors(wto.secded_encode, wto.secded_decode, 0x1555555555555 & ((1 << 57) - 1), pairs)
    must_fail(check_double_errors, wto.secded_encode, wto.secded_decode, 0x1555, pairs + [(5, 5)])


# lane arithmetic

# x, knee, slope0, slope1, b
KNOWN_BENDS = [
    (0x1000, 0x4000, 0x2000, 0x1000, 0x2000),
    (0x5000, 0x4000, 0x2000, 0x1000, 0x9000),
    (0x3FFF, 0x4000, 0x0800, 0x1000, 0x1FFF),
    (0xFFFF, 0x0000, 0x0000, 0xFFFF, 32736),
    (0xFFFF, 0xFFFF, 0xFFFF, 0x0000, 0x8000),
    (0xFFFE, 0xFFFF, 0xFFFF, 0x0000, 0xFFD0),
    (0x0000, 0x0000, 0x1234, 0x0000, 0x8000),
]


def check_bend_identity(bend):
    for x in range(65536):
        assert bend(x, 32768, 4096, 4096) == x, "x = %d" % x


def check_known_bends(bend, known):
    for x, knee, slope0, slope1, expected in known:
        assert bend(x, knee, slope0, slope1) == expected, "x = %04x, knee %04x" % (x, knee)


def test_bend():
    check_bend_identity(wto.bend)
    must_fail(check_bend_identity, lambda x, knee, slope0, slope1: wto.bend(x, knee, slope0, slope1) | (x == 40000))
    check_known_bends(wto.bend, KNOWN_BENDS)
    wrong = list(KNOWN_BENDS)
    wrong[3] = wrong[3][:4] + (32735,)
    must_fail(check_known_bends, wto.bend, wrong)


# position, f, w
KNOWN_POSITIONS = [(0x000, 0, 0), (0x1FF, 1, 255), (0xEFF, 14, 255), (0xF00, 14, 256), (0xF80, 14, 256),
                   (0xFFF, 14, 256), (0x980, 9, 128)]


def check_positions(frame_pair, known):
    for position, frame, weight in known:
        assert frame_pair(position) == (frame, weight), "position %03x" % position


def check_full_weight(crossfade):
    samples = [-(1 << 18), -(1 << 18) + 1, -12345, -1, 0, 1, 77777, (1 << 18) - 1]
    for a in samples:
        for c in samples:
            assert crossfade(a, c, 256) == c, "a = %d, c = %d" % (a, c)


def test_crossfade():
    check_positions(wto.frame_pair, KNOWN_POSITIONS)
    must_fail(check_positions, wto.frame_pair, KNOWN_POSITIONS + [(0xF00, 15, 0)])
    check_full_weight(wto.crossfade)
    must_fail(check_full_weight, lambda a, c, weight: a + (((c - a) * 255) >> 8))


# function, arguments, result; >>> rounds toward minus infinity
KNOWN_ARITHMETIC = [
    (wto.interpolate, (0, -1, 1), -1),
    (wto.interpolate, (0, 1, 255), 0),
    (wto.interpolate, (100, 356, 128), 228),
    (wto.interpolate, ((1 << 18) - 1, -(1 << 18), 255), -260097),
    (wto.crossfade, ((1 << 18) - 1, -(1 << 18), 255), -260097),
    (wto.crossfade, (-5, 5, 1), -5),
    (wto.apply_gain, (-(1 << 18), 0xFFFF), -524280),
    (wto.apply_gain, ((1 << 18) - 1, 0xFFFF), 524278),
    (wto.apply_gain, (-1, 1), -1),
    (wto.apply_gain, (12345, 0x8000), 12345),
    (wto.apply_gain, (12345, 0), 0),
]


def check_arithmetic(known):
    for function, arguments, expected in known:
        assert function(*arguments) == expected, "%s%r" % (function.__name__, arguments)


def test_arithmetic():
    check_arithmetic(KNOWN_ARITHMETIC)
    wrong = list(KNOWN_ARITHMETIC)
    wrong[0] = (wto.interpolate, (0, -1, 1), 0)
    must_fail(check_arithmetic, wrong)


# hard sync

MASTER_INCREMENT = 0x800000
SLAVE_INCREMENT = 0x000100


def sync_trace(master, slave, ticks, sync_enable=1):
    # the master wraps on ticks 1, 3, 5 and so on
    model = wto.WtoModel(8)
    if master != slave and master < wto.VOICES:
        for word, value in enumerate(wto.pack_parameters(increment=MASTER_INCREMENT)):
            model.write(wto.voice_address(master, word), value)
        model.write(wto.BASE_PHASE + 4 * master, 0x400000)
    increment = MASTER_INCREMENT if master == slave else SLAVE_INCREMENT
    for word, value in enumerate(wto.pack_parameters(increment=increment, sync_enable=sync_enable, master=master)):
        model.write(wto.voice_address(slave, word), value)
    if master == slave:
        model.write(wto.BASE_PHASE + 4 * slave, 0x400000)
    model.write(wto.ADDRESS_COMMIT, 0)
    phases = []
    for _ in range(ticks):
        model.tick()
        phases.append(model.read(wto.BASE_PHASE + 4 * slave))
    return phases


SAME_TICK = [0x100, 0, 0x100, 0, 0x100, 0]
NEXT_TICK = [0x100, 0x200, 0, 0x100, 0, 0x100]
NO_SYNC = [0x100, 0x200, 0x300, 0x400, 0x500, 0x600]
SELF_SYNC = [0xC00000, 0x400000, 0, 0x800000, 0, 0]


def check_sync(trace, expected_by_distance):
    for (master, slave), expected in expected_by_distance:
        phases = trace(master, slave, len(expected))
        assert phases == expected, "master %d, slave %d: %s" % (master, slave, [hex(p) for p in phases])


def sync_expectations():
    expected = []
    for distance in range(-2, 6):
        master = 60
        slave = master + distance
        if distance == 0:
            expected.append(((master, slave), SELF_SYNC))
        else:
            expected.append(((master, slave), SAME_TICK if distance >= 2 else NEXT_TICK))
    expected.append(((119, 0), NEXT_TICK))
    expected.append(((0, 119), SAME_TICK))
    expected.append(((125, 3), NO_SYNC))
    return expected


def test_sync_distances():
    expected = sync_expectations()
    check_sync(sync_trace, expected)
    wrong = list(expected)
    wrong[3] = (wrong[3][0], SAME_TICK)
    must_fail(check_sync, sync_trace, wrong)
    disabled = [((60, 63), NO_SYNC)]
    check_sync(lambda master, slave, ticks: sync_trace(master, slave, ticks, sync_enable=0), disabled)
    must_fail(check_sync, lambda master, slave, ticks: sync_trace(master, slave, ticks, sync_enable=1), disabled)


def check_sync_across_frames(model_factory):
    # the master wraps on the last tick of frame 0, and its slave one slot later sees it in frame 1
    model = model_factory()
    for word, value in enumerate(wto.pack_parameters(increment=0x100000)):
        model.write(wto.voice_address(10, word), value)
    for word, value in enumerate(wto.pack_parameters(increment=0x000100, sync_enable=1, master=10)):
        model.write(wto.voice_address(11, word), value)
    model.write(wto.BASE_PHASE + 4 * 10, 0x0FFFFF)
    model.write(wto.ADDRESS_COMMIT, 0)
    model.request(1)
    assert model.read(wto.BASE_PHASE + 4 * 10) == 0xFFFFF
    assert model.read(wto.BASE_PHASE + 4 * 11) == 0x1000
    model.request(1)
    assert model.read(wto.BASE_PHASE + 4 * 11) == 0xF00


def test_sync_across_frames():
    check_sync_across_frames(lambda: wto.WtoModel(8))

    class FlagsClearedPerFrame(wto.WtoModel):
        def run_frame(self):
            self.wrap_flag = [0] * wto.VOICES
            return super().run_frame()

    must_fail(check_sync_across_frames, lambda: FlagsClearedPerFrame(8))


# parameter pages

def page_steps():
    # (address, data) writes, and (address,) reads with the value that they must give
    v = 5
    return [
        ((wto.voice_address(v, 0),), 0),
        ((wto.voice_address(v, 2), 0x11112222), None),
        ((wto.voice_address(v, 0),), 0),
        ((wto.voice_address(v, 2),), 0x11112222),
        ((wto.BASE_PARAM_RAW + 16 * (128 + v) + 0,), 0),
        ((wto.BASE_PARAM_RAW + 16 * (128 + v) + 8,), 0x11112222),
        ((wto.voice_address(v, 1), 0x33334444), None),
        ((wto.voice_address(v, 1), 0x55556666), None),
        ((wto.voice_address(v, 1),), 0x55556666),
        ((wto.ADDRESS_COMMIT, 0), None),
        ((wto.voice_address(v, 1),), 0x55556666),
        ((wto.voice_address(v, 3), 0x77778888), None),
        ((wto.BASE_PARAM_RAW + 16 * v + 4,), 0x55556666),
        ((wto.BASE_PARAM_RAW + 16 * v + 8,), 0x11112222),
        ((wto.voice_address(v, 3),), 0x77778888),
        ((wto.ADDRESS_COMMIT, 0), None),
        ((wto.ADDRESS_COMMIT, 0), None),
        ((wto.voice_address(v, 3),), 0x77778888),
        ((wto.voice_address(v, 0),), 0),
        ((wto.voice_address(v + 1, 3),), 0),
    ]


def check_pages(model, steps):
    # power-up content of the parameter SRAMs
    model.param = [[0xA5A5A5A5] * 4 for _ in range(256)]
    for access, expected in steps:
        if len(access) == 2:
            model.write(*access)
        else:
            value = model.read(access[0])
            assert value == expected, "read of %04x gives %08x, not %08x" % (access[0], value, expected)
    assert model.active_page[5] == 0 and model.committed[5] == 1 and model.pending[5] == 0


def test_pages():
    check_pages(wto.WtoModel(8), page_steps())

    class MergeWithInactivePage(wto.WtoModel):
        def voice_write(self, voice, word, data):
            self.pending[voice] = 1
            super().voice_write(voice, word, data)

    must_fail(check_pages, MergeWithInactivePage(8), page_steps())


# frames

def check_answers(model_factory):
    model = model_factory()
    for frame in range(2):
        for n in range(3):
            model.write(wto.ADDRESS_TABLE_DATA0 + 4 * n, 1000)
        for word in range(128):
            model.write(wto.ADDRESS_TABLE_WRITE, wto.table_word_index(0, frame, word))
    model.write(wto.ADDRESS_TABLE_VALID, 1)
    for word, value in enumerate(wto.pack_parameters(increment=0x10000, bus=2, gain=0x8000)):
        model.write(wto.voice_address(0, word), value)
    model.write(wto.ADDRESS_COMMIT, 0)
    answers = model.request(3)
    assert answers[0] == [0] * 8 and answers[1] == [0] * 8
    assert answers[2] == model.results[0]
    answers = model.request(37)
    assert answers == model.results[1:38]
    assert model.results[-1] == [0, 0, 125, 0, 0, 0, 0, 0], model.results[-1]
    assert model.read(wto.ADDRESS_FRAME_COUNT) == 40


def test_answers():
    check_answers(lambda: wto.WtoModel(8))


# double errors and CTRL.DED_STOP

def check_ded_stop(model):
    assert model.read(wto.ADDRESS_ID) == 0x57544F03
    good = wto.secded_encode(wto.pack_samples(1000, 1000, 1000))
    for n in range(3):
        model.write(wto.ADDRESS_TABLE_DATA0 + 4 * n, 1000)
    for word in range(128):
        model.write(wto.ADDRESS_TABLE_WRITE, wto.table_word_index(0, 1, word))
    model.write(wto.ADDRESS_TABLE_DATA0, (good ^ 0x6) & wto.MASK32)
    model.write(wto.ADDRESS_TABLE_DATA1, good >> 32)
    for word in range(128):
        model.write(wto.ADDRESS_TABLE_WRITE, (1 << 31) | wto.table_word_index(0, 0, word))
    model.write(wto.ADDRESS_TABLE_VALID, 1)
    for word, value in enumerate(wto.pack_parameters(increment=0x10000, bus=2, gain=0x8000)):
        model.write(wto.voice_address(0, word), value)
    model.write(wto.ADDRESS_COMMIT, 0)

    # double errors with DED_STOP clear
    model.write(wto.ADDRESS_CTRL, 0xFFFFFFFC)
    assert model.read(wto.ADDRESS_CTRL) == 0
    model.request(1)
    assert model.ded_count == 16
    assert model.read(wto.ADDRESS_CTRL) == 0

    # with DED_STOP set, the frame finishes and the next one is refused
    model.write(wto.ADDRESS_CTRL, 2)
    assert model.read(wto.ADDRESS_CTRL) == 2
    model.request(1)
    assert model.ded_count == 32
    assert model.read(wto.ADDRESS_CTRL) == 3
    assert model.read(wto.ADDRESS_FRAME_COUNT) == 2
    try:
        model.request(1)
    except RuntimeError:
        pass
    else:
        raise AssertionError("a frame started with STOP set")
    model.write(wto.ADDRESS_CTRL, 0)
    assert model.read(wto.ADDRESS_CTRL) == 0
    model.request(1)
    assert model.read(wto.ADDRESS_FRAME_COUNT) == 3


def test_ded_stop():
    check_ded_stop(wto.WtoModel(8))

    class StopIgnored(wto.WtoModel):
        def read_table_word(self, sram, address):
            stop = self.stop
            result = super().read_table_word(sram, address)
            self.stop = stop
            return result

    must_fail(check_ded_stop, StopIgnored(8))

    class OneRequestEarly(wto.WtoModel):
        def request(self, count=1):
            answers = []
            for _ in range(count):
                number = self.requests
                self.requests += 1
                self.results.append(self.run_frame())
                answers.append(self.results[number - 1] if number >= 1 else [0] * self.num_buses)
            return answers

    must_fail(check_answers, lambda: OneRequestEarly(8))


# decimator

# outer taps c_1 to c_K of the specification's coefficient table
SPECIFIED_OUTER_TAPS = [
    [36946, -4179],
    [37191, -4441],
    [39782, -8962, 2290, -344],
    [41537, -13362, 7462, -4780, 3206, -2170, 1451, -945, 590, -348, 190, -92, 40],
]


def expand_taps(outer):
    center = 2 * len(outer) - 1
    taps = [0] * (4 * len(outer) - 1)
    taps[center] = 65536
    for k, value in enumerate(outer, start=1):
        taps[center - (2 * k - 1)] = value
        taps[center + (2 * k - 1)] = value
    return taps


def check_coefficients(design):
    for stage, outer in zip(design["stages"], SPECIFIED_OUTER_TAPS):
        assert stage["taps"] == expand_taps(outer), "stage %d" % stage["stage"]


def check_decimator_dc(decimator_factory, level):
    # each stage takes a constant to (x * sum of taps + 2^16) >>> 17
    expected = level
    for outer in SPECIFIED_OUTER_TAPS:
        expected = max(-(1 << 23), min((1 << 23) - 1, (expected * sum(expand_taps(outer)) + (1 << 16)) >> 17))
    decimator = decimator_factory()
    outputs = []
    for _ in range(16 * 40):
        outputs += decimator.push(0, level)
    assert outputs[-1] == expected, "DC %d gives %d, not %d" % (level, outputs[-1], expected)


def check_stage_impulse(decimator_factory, index):
    # an impulse of 2^20 in the second input of stage 1 gives its even taps times 8
    decimator = decimator_factory()
    taps = decimator.taps[0]
    outputs = []
    inputs = [0] * 40
    inputs[index] = 1 << 20
    for value in inputs:
        result = decimator.stage_push(0, 0, value)
        if result is not None:
            outputs.append(result)
    assert outputs[:len(taps) // 2 + 1] == [8 * tap for tap in taps[::2]], outputs[:8]


def check_delay_layout(decimator_factory):
    decimator = decimator_factory()
    for n in range(12):
        decimator.stage_push(1, 0, 100 + n)
    decimator.stage_push(1, 0, -2)
    words = decimator.memory[69:81]
    assert words == [101, 103, 105, 107, 109, 111, 0, 110, 0xFFFFFFFE, 104, 106, 108], words
    assert decimator.memory[:69] == [0] * 69 and decimator.memory[81:] == [0] * (1024 - 81)


def test_decimator():
    design = wto.load_coefficients()
    check_coefficients(design)
    skewed = dict(design)
    skewed["stages"] = [dict(stage) for stage in design["stages"]]
    skewed["stages"][2]["taps"] = list(design["stages"][2]["taps"])
    skewed["stages"][2]["taps"][0] += 1
    must_fail(check_coefficients, skewed)

    for level in (0, 1, -1, 1000, -77777, 1 << 22, -(1 << 23), (1 << 23) - 1):
        check_decimator_dc(lambda: wto.Decimator(1, design), level)
    must_fail(check_decimator_dc, lambda: wto.Decimator(1, skewed), 1 << 22)

    check_stage_impulse(lambda: wto.Decimator(1, design), 1)
    must_fail(check_stage_impulse, lambda: wto.Decimator(1, design), 0)

    check_delay_layout(lambda: wto.Decimator(2, design))
    moved = dict(design)
    moved["delay_line"] = dict(design["delay_line"], words_per_bus=68)
    must_fail(check_delay_layout, lambda: wto.Decimator(2, moved))


# generated cases

def check_cases_current(directory):
    names = sorted(name for name in os.listdir(directory) if name.endswith(".hex"))
    assert names, "no cases in %s" % directory
    with open(os.path.join(directory, names[0])) as handle:
        lines = [line for line in handle.read().split("\n") if line and not line.startswith("//")]
    buses = int(lines[0], 16) & 0xF
    with tempfile.TemporaryDirectory() as fresh:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"), "--buses", str(buses),
                        "--output", fresh], check=True, stdout=subprocess.DEVNULL)
        made = sorted(name for name in os.listdir(fresh) if name.endswith(".hex"))
        assert made == names, "cases %s, generator writes %s" % (names, made)
        for name in names:
            with open(os.path.join(directory, name)) as committed, open(os.path.join(fresh, name)) as current:
                assert committed.read() == current.read(), "%s is not current" % name


def test_cases_current():
    directory = os.path.join(ROOT, "tests", "cases")
    check_cases_current(directory)
    with tempfile.TemporaryDirectory() as stale:
        # only the cases: the folder also holds other checks' inputs, folders among them
        for name in sorted(name for name in os.listdir(directory) if name.endswith(".hex")):
            with open(os.path.join(directory, name)) as source, open(os.path.join(stale, name), "w") as copy:
                text = source.read()
                if name == "sync.hex":
                    lines = text.split("\n")
                    lines[-3] = "%016x" % (int(lines[-3], 16) ^ 1)
                    text = "\n".join(lines)
                copy.write(text)
        must_fail(check_cases_current, stale)


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
