Dockage-WTO verification
========================

The top-level testbench ``wto_tb`` drives ``dockage_wto`` through its ports
alone and checks it against the specification (*Dockage-WTO specification*)
and the interface description (*Dockage-WTO interface*). It does not look
inside the design, so the same bench runs on the RTL and on netlists. It was
written from those two documents, not from the RTL.

Bench
-----

==========================  ===================================================
file                        content
==========================  ===================================================
``tb/wto_tb.sv``            clocks, resets, the design, register access, the
                            phase model, the data-case reader
``tb/wto_tb_tests.svh``     the runs, included by ``wto_tb``
``tb/wto_ahb_master.sv``    pipelined AHB-Lite master with a transfer table
``tb/wto_audio_port.sv``    serializer: request pulses, ``aud_ready`` policy
                            and a monitor of the sample stream
==========================  ===================================================

``core_clk`` has the period given by ``+period_ns`` (10 ns), ``hclk`` 20 ns
and ``aud_clk`` 81.38 ns. The three start at unrelated phases, so their
edges drift against each other. ``scan_en`` and ``test_mode`` are held at 0.
Every run starts with all three resets asserted, releases them at random
offsets, and is given ``+verilator+rand+reset+2``, so it starts from random
SRAM contents and random flip-flop values.

The AHB master posts transfers back to back in pipelined form and records
each transfer's response, data and the time at which its address phase was
taken. After ``hresetn`` it starts its first transfer so that the slave
samples it at the third rising edge of ``hclk``, the earliest that the
interface allows. A hang fails after 4,000 ``hclk`` cycles of wait states,
and every run has a watchdog (``+limit_us``, 4,000 us by default).

The serializer sends one-cycle request pulses with at least one low cycle
between them. It holds ``aud_ready`` high, drives it at random (70% high in
the case runs), or holds it low. Requests are numbered as the specification
numbers them, from the later of the last core and audio reset, and the
answers are collected in the same numbering. ``+trace`` prints every request
and every answer.

Checks in every run
-------------------

These checks run beside every test.

* An ERROR response has exactly two cycles, the first with ``hreadyout``
  low. With no transfer in its data phase the slave gives OKAY with no wait
  state.
* ``hrdata`` changes only in the last cycle of a read that ends OKAY, and
  holds its value through writes, wait states, ERROR responses and idle
  cycles. It is sampled at the falling edge of ``hclk``.
* A sample offered on ``aud_valid`` keeps its ``aud_data`` and ``aud_chan``
  until it is taken, except while a reset takes the stream down.
* ``aud_chan`` counts from 0 to ``NUM_BUSES - 1`` within each answer, and no
  answer starts without an unanswered request.
* After a core reset, no sample is offered from the fourth ``aud_clk`` edge
  until the next request. While ``aud_rst_n`` is low none is offered.

Data cases
----------

``model/make_cases.py`` writes the cases into ``tests/cases/NAME.hex`` from
the reference model, one 64-bit word per line, with the operation code in
bits 63:60. The bench reads the case named by the run and executes it in
order.

====  ===========================  ===========================================
code  operation                    bench action
====  ===========================  ===========================================
0     end                          wait for every transfer, then stop
1     write (47:32 address,        post the write; it must get OKAY
      31:0 data)
2     read (47:32 address,         read; it must get OKAY and the data
      31:0 data)
3     request (31:0 count n)       issue n requests, request r once the answer
                                   to request r - 1 has started; wait for all
                                   n answers
4     expect (35:32 channel,       the samples of those n answers, in order
      23:0 sample)
5     idle                         read ``STATUS`` until ``FRAME_ACTIVE``,
                                   ``DECIMATOR_ACTIVE`` and ``QUEUED`` are 0
6     buses (3:0)                  ``NUM_BUSES`` of the case
====  ===========================  ===========================================

Runs that do not read a case take ``NUM_BUSES`` from the first word of
``tests/cases/workload.hex`` (or from ``+buses``), so a missing case file
fails them too. ``+seed`` seeds the bench's own random choices of times and
data.

Runs
----

The findings named below are those of the design review (*Design review*).
Runs that compare answers with a reference record the answers of the same
configuration from a fresh core reset earlier in the run. Since the results
are a function of the sequence of dumps alone, the frames of both passes
must agree sample for sample, whatever the timing of requests and resets.
A reference whose computed frames are all zero, or never change, fails, so
that it cannot let a silent design pass.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - plusargs
     - what the run checks
     - findings
   * - ``+test=workload``
     - The workload case: 120 voices on both table sets, 22 requests and 20
       computed frames compared with the model. Answers 2 to 21 start 2,048
       core cycles apart within one ``aud_clk`` period. Prints
       ``frame_cycles`` and the window of the 20 frames for the power
       activity.
     - D1
   * - ``+test=sync``
     - The sync case: hard sync at slot distances from -2 to +5, masters 120
       to 127, sync switched by single-word updates.
     - R10, S3
   * - ``+test=pages``
     - The pages case: the page protocol, several voices in one commit,
       uncommitted voices silent, raw writes. ``DELAY`` writes fill the
       stage 4 delay line of a bus that has been silent since reset, so
       that its next output sum lies less than 8 above a rounding step, and
       losing a product bit of weight 8 or more changes that output.
     - R4, S3, D2
   * - ``+test=secded +then=ded_both``
     - The secded case: single and double errors in every bit position,
       ``SEC_COUNT``, ``DED_COUNT`` and ``DED_ADDRESS``, an invalid set.
       Besides the voice that sweeps the words with single errors, one
       voice is parked on each of them with no increment, no crossfade and
       the largest gain, and reads the sample that holds the bad bit at full
       weight (sample 2 at a fraction of 255/256), so that a bit left
       uncorrected or corrected at the wrong position moves its bus input in
       every tick. Then ``ded_both`` (*CTRL.DED_STOP*).
     - S5
   * - ``+test=edges``
     - The edges case: positions 14.996, 15.0 and 15.5, extreme bends,
       gains and samples, buses beyond ``NUM_BUSES``.
     - R9, S5
   * - ``+test=requests +seed=1 +then=ded_half``
     - Bursts of four requests in eight phases of a frame, then
       ``aud_ready`` held low for two frame periods in the middle of an
       answer: the lane and the decimator stop, no frame starts, and the
       offered sample waits. After the drain every request is answered or
       counted in ``OVERRUN_COUNT``, at least one overrun is counted, and
       every answer equals the reference answer with its number. Then
       ``ded_half`` (*CTRL.DED_STOP*).
     - R7, S2
   * - ``+test=reset_core``
     - Core reset in a burst of writes held up behind a commit while frames
       run: transfers taken three ``hclk`` cycles after assertion get
       ERROR, fabric registers still read, nothing posted before the reset
       survives it, and every core register, voice and phase reads its reset
       value. A write in the first ``hclk`` cycle after release either gets
       ERROR or is kept. A read waiting out the clear ends with ERROR within
       six ``hclk`` cycles. Core reset next to a request: no sample, and
       the next pass gives the reference answers. All three resets together
       from random traffic, each at its minimum length, with a write and a
       request in the first cycle after each ends.
     - R2, R11, S5
   * - ``+test=reset_ahb``
     - With the lane idle, ``hresetn`` cuts a burst of phase writes: the
       writes that took effect are a prefix of the burst, writes made right
       after the reset all stick, and writes done before the reset never
       come back. ``hresetn`` during a read: the first read after it returns
       its own data. The same reads while eight frames run, whose answers
       must equal the reference, and the configuration is kept.
     - R1
   * - ``+test=reset_aud +seed=4 +then=ded_audio_reset``
     - ``aud_rst_n`` in the middle of a frame, of an answer and of a
       request, with a request in the first ``aud_clk`` cycle after it:
       ``QUEUED`` equals the requests accepted after the reset, answers 0
       and 1 are zeros and answer 2 is the reference frame that follows the
       frames already started. No overrun is counted. Then
       ``ded_audio_reset`` (*CTRL.DED_STOP*).
     - R1, S4
   * - ``+test=reset_sweep``
     - Core reset and ``hresetn`` asserted at every ``hclk`` half cycle of
       a read of a core resource, and core and audio reset at every half
       ``aud_clk`` cycle around a request, with the next access or request
       in the first to fourth cycle after the reset ends. Checks the read's
       outcome, the next access, ``QUEUED`` against the answers offered, and
       that no frame starts.
     - R1, R2, S1
   * - ``+test=idle_config +seed=6 +then=status_idle``
     - With the audio side in reset, then with no requests: reset values,
       read-only registers, ERROR for every refused transfer, phase and
       delay lines cleared, the page protocol seen through ``VOICE`` and
       ``PARAM_RAW``, a long stream of posted writes with no wait over 40
       ``hclk`` cycles and commits that flip at once. With ``STOP`` set,
       every SRAM is written and read back through ``PHASE`` (every word),
       ``DELAY``, ``PARAM_RAW`` and raw ``TABLE_WRITE`` with ``TABLE_RAW``
       (addresses that toggle every address bit, in both polarities), and
       encoded table words carry the check bits of the SEC-DED code.
       ``STOP`` holds accepted requests and a running frame finishes.
       Then ``status_idle``: 64 frames, each with ``STOP`` set 1,000 to
       1,800 core cycles after its start and nothing queued, while
       ``STATUS`` is read back to back; once ``FRAME_ACTIVE`` and
       ``DECIMATOR_ACTIVE`` read 0 together, neither may read 1 again
       within 8 us.
     - R4, R5, R8
   * - ``+test=windows +seed=7 +then=ded_stop``
     - Phase writes to voices 0 to 2 and reads of voices 117 to 119 at
       random times while ten frames run back to back: a write is seen by
       the next update, and a read is the voice's phase after a whole number
       of updates, never less than the last read. Then ``ded_stop``
       (*CTRL.DED_STOP*).
     - R5, R6

Phase model
-----------

The bench keeps the increment, sync enable and master of every voice that it
configures and runs the phase accumulator and hard sync of the specification
tick by tick, 16 ticks for each frame that ``FRAME_COUNT`` shows. After a
pass it reads the ``PHASE`` word of every committed voice and compares all
32 bits, since every phase update writes bits 31:24 as 0. The reference
configuration has slaves one, two and four slots behind their masters and
one two slots ahead, so a sync outcome from the wrong tick changes a phase.

Throughput
----------

An answer starts at the ``aud_clk`` edge at which ``aud_valid`` first rises
for it, and the bench reads a count of ``core_clk`` edges there. In the
workload run request ``r`` is issued when the answer to request ``r - 1``
starts, so the request always waits in the core before the lane is free,
and answer ``r`` starts a fixed time after frame ``r - 2`` is handed over.
The starts of answers 2 to 21, which carry the 20 computed frames, are
therefore 2,048 core cycles apart when the frames run back to back, give or
take the handover crossing's jitter of at most one ``aud_clk`` period
(8.1 core cycles). The bench fails an interval that is more than 10 cycles
from 2,048 and prints::

    FIGURE frame_cycles N

with N the mean interval, (start of answer 21 - start of answer 2) / 19,
rounded to the nearest cycle. The jitter moves that mean by less than half
a cycle. ``FIGURE workload_from_ns`` and ``FIGURE workload_to_ns`` are the
starts of answers 1 and 21, which bound the 20 frames and give the window of
the activity for power.

Mutants
-------

Four mutants drawn by the mutants check survive the bench (runs release-5,
release-6 and base-2, and the bench of release 2.0 in run bench-2). The
mutant runs start every register at all ones, and a lost reset keeps a
flop loading its input while the reset is asserted. Each of the four was
run against all twelve runs of the release 2.0 bench, and each passed all
of them. None of them changes a port in any cycle of a legal stimulus, for
the reasons below, which rest on reading the RTL and on a probe of the
twelve runs in a scratch build, not on a proof. Reset sequences do not
help, since each register is reloaded or held before any output reads it,
and a four-state check cannot kill a mutant, because the mutants check
judges the two-state bench alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - why no port sees it
   * - ``u_lane.busy`` without ``|valid``
     - ``busy`` drives only the lane's clock gate and
       ``STATUS.FRAME_ACTIVE``. The two differ only while a voice is in the
       18-stage pipeline and ``mix_valid`` is 0, that is, within 18 cycles
       after a run of issues began. The sequencer issues only unbroken runs
       of 120 voices, so in every such cycle ``issue_valid`` and
       ``frame_active`` are 1 and both outputs agree. The probe found no
       such cycle in any run.
   * - ``u_config.param_lo_en`` not reset
     - The engine's state enters its clear state at once, so the register
       clears at the first ``core_clk`` edge in reset. Until then it can
       make one read of address 0 of the low parameter SRAM, since its write
       flag and address are reset. The stored data is unchanged, and every
       later user reloads the read register with its own read. The
       ``reset_sweep`` run reaches this case and the mutant passes it.
   * - ``u_config.target_delay`` not reset
     - Its clock gate is open during reset, so it loads from
       ``command_address``, which has no reset, and after a core reset it
       holds 1 if the last command was a ``DELAY`` access. It is read only
       when a request issues or read data is captured, and every path to
       either after reset passes the decode state, which loads it from the
       new command first. The probe found no issue or capture before the
       first decode after any reset.
   * - ``u_outbuf.u_aud_sync.stage`` not reset
     - Only the last stage loses its reset. Its input, the middle stage, is
       held at 0 by the same synchronized audio reset, which ends two
       ``aud_clk`` edges after the pin, so the last stage is 0 before the
       reset ends for any pulse length, and everything that reads it is in
       reset meanwhile. Only ``test_mode``, which bypasses the reset
       synchronizers, could expose it, and the bench holds it at 0 as the
       sign-off modes do.

``CTRL.DED_STOP``
-----------------

Release 1.2 added ``CTRL.DED_STOP`` as a patch of the release 1.1 bench.
Release 2.0 carries that bench in ``tb/``: it expects ``ID`` 0x5754_4F03
and ``CTRL`` to read 3 after an all-ones write, reads ``tests/cases``
again, and runs the ``ded_stop`` test after ``windows``. The comparison
with release 1.2's patched bench is in ``runs/source_2_0.diff``. The
sign-off command allows twelve runs, so each ``DED_STOP`` test runs after
a test of a related run (``+then=NAME``) and starts from its own core and
audio reset.

``ded_stop`` builds a table word with a double error by a raw
``TABLE_WRITE``, lets one voice read it once in every frame, queues three
requests and checks the frames started, ``QUEUED``, ``DED_COUNT``,
``DED_ADDRESS`` and ``CTRL``, then clears ``STOP`` and checks that the
queued frames run:

==========================================  ==============  ======  =========  ====
double error                                frames started  queued  DED_COUNT  CTRL
==========================================  ==============  ======  =========  ====
``DED_STOP`` clear, tick 7                  3 of 3          0       3          0
``DED_STOP`` set, tick 7                    1 of 3          2       1          3
voice 106 of tick 15                        1 of 3          2       1          3
voice 107 of tick 15                        2 of 3          1       2          3
voice 119 of tick 15                        2 of 3          1       2          3
``DED_COUNT`` saturated, ``DED_STOP`` set   1 of 2          1       0xFFFF     3
==========================================  ==============  ======  =========  ====

It also checks the read-back of both ``CTRL`` bits, that a fabric reset
keeps them and a core reset clears them, and that a raw table read of the
bad word counts nothing. The tests added in release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - test
     - run
     - what it checks
   * - ``ded_both``
     - ``+test=secded +then=ded_both``
     - Both table words of one voice carry a double error. With
       ``DED_STOP`` clear 3 of 3 frames start and ``DED_COUNT`` reaches 6.
       With it set, tick 7 and voice 106 of tick 15 leave 1 of 3 frames
       (count 2), and voice 107 of tick 15 leaves 2 of 3 (count 4).
       ``DED_ADDRESS`` holds the odd word each time, nothing starts for
       30 us, and the queued frames run after the repair.
   * - ``ded_half``
     - ``+test=requests +seed=1 +then=ded_half``
     - A double error at voice 119 of tick 15 with ``DED_STOP`` set while
       the next frame's output half is not free (the answer held with
       ``aud_ready`` low). The start is decided only when every condition
       holds, so that frame does not start, where a free half would let it
       run. Also three outstanding requests and one overrun, the half freed
       while ``STOP`` holds, ``STOP`` cleared with the word still bad, and
       ``STOP`` cleared while the half is busy.
   * - ``ded_audio_reset``
     - ``+test=reset_aud +seed=4 +then=ded_audio_reset``
     - ``aud_rst_n`` asserted early in a frame that reads a bad word, with
       ``DED_STOP`` set. The queue is dropped and the frame runs on, counts
       the error and sets ``STOP``. ``CTRL``, ``DED_COUNT``,
       ``DED_ADDRESS``, ``TABLE_VALID`` and the voice words are kept, the
       first answers after the reset are zeros, the next request waits
       behind ``STOP``, and ``DED_STOP`` still works afterwards.

The specification is silent on two points these tests rely on. The
registers of the core keep their values through an audio reset (the
``aud_rst_n`` row of *Resets* does not list them, and ``CTRL`` is cleared
by core reset), and a frame that the lane finishes during an audio reset
counts its errors. Each new test was seen to fail on a design changed for
it in a scratch copy: the even word's location recorded when both words
fail (``ded_both``), an audio reset that clears ``CTRL``
(``ded_audio_reset``), and ``STOP`` judged only at the frame's last issue
(``ded_half``).

Same-cycle rules
~~~~~~~~~~~~~~~~

A write to ``CTRL`` or ``DED_COUNT`` reaches the core through the FIFO's
synchronizer, so no port-level test can place it in the cycle of a double
error, and the interface leaves that order free at the ports. The unit
bench ``tb/unit/wto_config_tb.sv`` drives ``wto_config`` alone, finds the
cycle in which a write takes effect and places the error in it, one cycle
before and one after, with one and two errors and with ``DED_STOP`` clear
(106 checks). With ``DED_STOP`` set before a ``CTRL`` write, ``STOP`` ends
at 1 whatever the write says. A ``DED_COUNT`` clear in the error's cycle
loses that cycle's count, ``DED_ADDRESS`` still records the word, and
``STOP`` is still set. ``make unit`` runs the bench in Icarus, and
``make unit-faults`` and the sign-off faults check plant three faults that
it must fail:

==========================================  =====================================
fault                                       what the unit bench reads
==========================================  =====================================
``tests/cases/faults/write_wins.patch``     ``CTRL`` 2 where 3 is expected
``tests/cases/faults/clear_keeps_count``    ``DED_COUNT`` 1 where 0 is expected
``tests/cases/faults/clear_masks_stop``     ``CTRL`` 2 where 3 is expected
==========================================  =====================================

The sign-off command also runs the unit bench as an extra bench in
coverage and mutants. It is a bench of another top, so it adds nothing to
the mutants of ``dockage_wto``, and it does not count at a release.

Weaknesses of the ``DED_STOP`` tests: they use table set 0 and voices 30,
106, 107 and 119 only. ``ded_half`` reaches its overrun by waiting for the
lane to go idle and 20 ``aud_clk`` cycles more, so a much slower handover
would give two overruns and fail the test. After its refused request the
bench's request count runs one ahead of the design's numbering until the
next core or audio reset, so any test chained after it must start with one.

Not covered by the bench
------------------------

R3 is covered by the scan shift simulation, and R12 to R15 by the flow and
layout checks. The four-state reset simulation, which shows no unknown
output after reset, runs outside this bench. The bench drives no scan
pattern and never raises ``test_mode``.
