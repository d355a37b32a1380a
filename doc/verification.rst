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
   * - ``+test=secded``
     - The secded case: single and double errors in every bit position,
       ``SEC_COUNT``, ``DED_COUNT`` and ``DED_ADDRESS``, an invalid set.
       Besides the voice that sweeps the words with single errors, one
       voice is parked on each of them with no increment, no crossfade and
       the largest gain, and reads the sample that holds the bad bit at full
       weight (sample 2 at a fraction of 255/256), so that a bit left
       uncorrected or corrected at the wrong position moves its bus input in
       every tick.
     - S5
   * - ``+test=edges``
     - The edges case: positions 14.996, 15.0 and 15.5, extreme bends,
       gains and samples, buses beyond ``NUM_BUSES``.
     - R9, S5
   * - ``+test=requests``
     - Bursts of four requests in eight phases of a frame, then
       ``aud_ready`` held low for two frame periods in the middle of an
       answer: the lane and the decimator stop, no frame starts, and the
       offered sample waits. After the drain every request is answered or
       counted in ``OVERRUN_COUNT``, at least one overrun is counted, and
       every answer equals the reference answer with its number.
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
   * - ``+test=reset_aud``
     - ``aud_rst_n`` in the middle of a frame, of an answer and of a
       request, with a request in the first ``aud_clk`` cycle after it:
       ``QUEUED`` equals the requests accepted after the reset, answers 0
       and 1 are zeros and answer 2 is the reference frame that follows the
       frames already started. No overrun is counted.
     - R1, S4
   * - ``+test=reset_sweep``
     - Core reset and ``hresetn`` asserted at every ``hclk`` half cycle of
       a read of a core resource, and core and audio reset at every half
       ``aud_clk`` cycle around a request, with the next access or request
       in the first to fourth cycle after the reset ends. Checks the read's
       outcome, the next access, ``QUEUED`` against the answers offered, and
       that no frame starts.
     - R1, R2, S1
   * - ``+test=idle_config``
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
     - R4, R5, R8
   * - ``+test=windows``
     - Phase writes to voices 0 to 2 and reads of voices 117 to 119 at
       random times while ten frames run back to back: a write is seen by
       the next update, and a read is the voice's phase after a whole number
       of updates, never less than the last read.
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

Four mutants drawn by the mutants check survive the bench in run
release-5 (three in release-4). None of them changes a port in any cycle of
a legal stimulus, by the reasons below, which rest on reading the RTL and
not on a proof. The bench is locked, so no test was added for them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - why no port sees it
   * - ``u_lane.busy`` without ``|valid``
     - ``busy`` gates the lane clock and sets ``STATUS.FRAME_ACTIVE``
       after the last issue. The issue gaps are the 8-cycle bubble of each
       tick and the end of a frame, and the pipeline is 18 stages long, so
       ``mix_valid`` is 1 in every cycle in which ``issue_valid`` is 0 and
       a voice is in the pipeline.
   * - ``u_config.param_lo_en`` not reset
     - ``issue`` is 0 from the moment the core reset asserts, so the
       register clears at the first ``core_clk`` edge in reset. Until then
       it can make one read of the low parameter SRAM at address 0, whose
       data no later access uses.
   * - ``u_config.target_delay`` not reset
     - It is loaded on the clock gate of the command targets with every
       accepted command, and read only with ``issue`` or with the returned
       read of that command, so its value before the first command is
       never used. The gate on the targets was added in release 1.1.
   * - ``u_outbuf.u_aud_sync`` not reset
     - The core clears ``handover`` within three ``core_clk`` cycles of
       ``aud_rst_n`` falling, and the three stages have shifted in zeros
       before the audio side leaves reset. They would differ only for an
       ``aud_rst_n`` pulse shorter than about 110 ns, below its 400 ns
       minimum.

Release 1.2
-----------

The bench of release 1.2 is the bench above with the patch
``eco/tb.patch``, applied by ``make eco-src`` to a copy in
``build/eco/src``. The patch changes the two expectations that the change
alters, the ``ID`` value read at start-up and in the register test
(0x5754_4F02) and ``CTRL`` reading 3 after an all-ones write, and leaves
every other test as it is. It reads the data cases that the patched model
writes into ``build/eco/cases``, because the ``pages`` case reads ``ID`` and
``CTRL`` too. Of the five cases only ``pages.hex`` differs, in exactly
those two reads.

The sign-off command allows twelve runs, so the new test ``ded_stop`` runs
after the ``windows`` test in its run (``+test=windows +seed=7
+then=ded_stop``). It builds a table word with a double error by a raw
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
bad word counts nothing. On the release 1.1 RTL every run fails at the
start-up ``ID`` check, and in the new test every ``DED_STOP`` case but the
first fails.

A ``CTRL`` write reaches the core through the FIFO's synchronizer, so no
port-level test can place it in the cycle of a double error. The unit bench
``eco/unit/wto_config_tb.sv`` drives ``wto_config`` alone, finds the cycle
in which the write takes effect, and puts the double error in it: with
``DED_STOP`` set before the write, ``STOP`` ends at 1 whatever the write
says (63 checks in all). ``make eco-unit`` runs it in Icarus, and the
sign-off configuration of release 1.2 plants ``eco/faults/write_wins.patch``,
in which the write wins, and requires the unit bench to fail on it. The
same-cycle rule reaches the netlist through the equivalence and RTL checks.

Not covered in release 1.2: a clear of ``DED_COUNT`` in the cycle of a
double error, both words of one voice with double errors (except in the
saturated case), an audio reset alone with ``DED_STOP`` set, and the
output-half condition of a frame start together with ``DED_STOP``. The
model's own self-test fails on release 1.1 already, because its check of
stale case files opens the folders under ``tests/cases`` as files; that
miss stands, since the model is frozen with release 1.1.

Not covered by the bench
------------------------

R3 is covered by the scan shift simulation, and R12 to R15 by the flow and
layout checks. The four-state reset simulation, which shows no unknown
output after reset, runs outside this bench. The bench drives no scan
pattern and never raises ``test_mode``.
