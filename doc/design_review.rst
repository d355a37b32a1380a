Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan and requirements
alone. Each finding below was worked through on a concrete case. The table
gives the failing case, its severity, the fix that the specification now
carries, and the bench run or flow run that covers it. Bench runs are named
by their plusargs (*Dockage-WTO verification*).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``hresetn`` alone clears the FIFO's Gray write pointer in one step
       while the core end runs, so the core can see a non-empty FIFO and
       replay a stale write or commit. ``aud_rst_n`` alone with the request
       toggle at 1 makes a false request. A read in flight across
       ``hresetn`` returns old data to the first read after reset.
     - serious
     - Each crossing end is cleared by its own reset and, synchronously, by
       an indicator of the other domain's reset that arrives one stage
       ahead of any pointer or toggle (S1 below replaced the first,
       asynchronous form of this fix).
     - bench ``test=reset_ahb``, ``test=reset_aud``, ``test=reset_sweep``
   * - R2
     - The audio copy of ``core_rst_n`` arrives up to 244 ns late, so a
       request accepted in that window streams a frame during reset. An AHB
       write in the first 60 ns gets OKAY into a cleared FIFO. A waiting
       read is lost and the slave returns stale data or waits forever.
     - serious
     - A waiting read ends with ERROR, later core transfers get ERROR, the
       audio side drops ``aud_valid`` and refuses requests while the core is
       in reset. The output buffer's storage has no reset, so a sample sent
       in the indicator's latency is a correct one.
     - bench ``test=reset_core``
   * - R3
     - In shift, cross-domain reset copies are scan flip-flops, so a 0
       shifted through one clears another domain's toggles and breaks its
       chain.
     - serious
     - In ``test_mode`` every reset synchronizer and indicator is bypassed
       by its own domain's reset pin.
     - scan shift simulation of the routed netlist (first full pass)
   * - R4
     - Update A of voice 5, a commit, then update B: B lands in the same
       inactive page before the flip and A never plays. A single-word
       update cannot complete alone. Merging with the inactive page revives
       fields from two commits back.
     - serious
     - Copy on first write with the new word merged, read-modify-write
       while pending, accesses after a commit wait for the flip, zeros for
       a never-committed voice.
     - bench ``test=pages``
   * - R5
     - With no frames requested there are no access slots, so the FIFO
       fills, ``hreadyout`` stays low and commits never take effect.
     - serious
     - While the lane is idle every edge is free and a commit flips at
       once. Frames never wait for the access engine.
     - bench ``test=idle_config``
   * - R6
     - Phase windows per port overlap the lane's read-modify-write of the
       phase.
     - moderate
     - One window on both ports, the five edges at which neither lane port
       is used. The plan said six; the stage split gives five.
     - bench ``test=windows``
   * - R7
     - Requests at cycles 0, 100 and 200 of a frame: the third overruns and
       is never computed, but it is answered, so every later answer is
       stale or stalls.
     - moderate
     - Acceptance is decided in the audio domain from the outstanding
       count; only accepted requests are forwarded and answered.
     - bench ``test=requests``
   * - R8
     - After power-up the delay lines are random, so ``aud_data`` is
       unknown for about 20 frames, and uncommitted voices fill the error
       counters.
     - moderate
     - Phase and delay lines are cleared after core reset; uncommitted
       voices read nothing.
     - four-state reset simulation; every bench run starts from random
       SRAM contents
   * - R9
     - Position 15.5 pairs frame 15 with frame 0, and an 8-bit weight never
       reaches frame 15 alone.
     - minor
     - Positions of 15.0 and above use the pair (14, 15) with a weight of
       exactly 256.
     - bench ``test=edges``
   * - R10
     - The plan put the same-tick sync at four slots, but the pipeline gives
       it from two.
     - minor
     - The specification states the outcome for every distance.
     - bench ``test=sync``
   * - R11
     - The phase clear after core reset wipes a configuration write made
       100 ns after release.
     - minor
     - No access is served until the clear is done.
     - bench ``test=reset_core``
   * - R12
     - The core is sized from synthesis but utilization is measured on the
       final layout, so hold cells, clock buffers and repeaters push 52% to
       about 55%.
     - moderate
     - Trial outline from the netlist after scan replacement, fixed once at
       RTL freeze from the routed cell area of the first full pass.
     - floorplan check in CI; utilization on the final layout and the
       die-area goal of the locked limits (52.02% and 4,372,156 um2 in run
       release-3)
   * - R13
     - The plan budgeted 0.85 ns of macro input hold, but data and mask
       pins need 1.05 ns slow and 0.41 ns fast.
     - moderate
     - Hold is budgeted per pin class from the Liberty files.
     - placed and routed hold at both corners
   * - R14
     - ``aud_rst_n`` was on the east edge, but every reset belongs on the
       west.
     - minor
     - ``aud_rst_n`` is on the west edge.
     - pin-side check in CI
   * - R15
     - A 4.0 by 1.0 mm core with a ring outside it gives a 3.9:1 die.
     - minor
     - The die is exactly 4:1 and the core is derived from it.
     - outline check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An asynchronous clear of a crossing's far end by the other domain's
       reset lands inside the setup window of live flip-flops, so a domain
       that is not in reset can capture half a change or lock up, and
       ``aud_valid`` drops at any point of ``aud_clk``.
     - serious
     - The far end is cleared synchronously by a two-stage indicator of the
       other reset, and every crossing signal has three stages, so the
       block comes first. Minimum reset lengths cover the indicators.
     - bench ``test=reset_sweep``; crossing structure in sign-off
   * - S2
     - The outstanding count protects neither the output buffer nor the
       core's queue: with ``aud_ready`` low a finished frame overwrites an
       unread half, and with fast answers a fifth request is accepted while
       two frames still wait in the core.
     - serious
     - A request is outstanding until its own frame is handed over; at
       most three are accepted. A frame starts only when its half has been
       read out, so no half is overwritten and the decimator never stalls.
     - bench ``test=requests``
   * - S3
     - Uncommitted voices advance their phase and raise wraps from random
       parameters, so voices committed together start at unrelated phases
       and random masters reset committed slaves.
     - moderate
     - An uncommitted voice writes its phase back unchanged, loads a wrap
       flag of 0 and ignores sync.
     - bench ``test=pages`` and ``test=sync``
   * - S4
     - An audio-only reset during a frame leaves one extra frame in the
       buffer, so every later answer is a frame late.
     - moderate
     - On an audio reset the core drops its queued requests and discards
       the results of frames started before it; the buffer restarts with
       two frames of zeros.
     - bench ``test=reset_aud``
   * - S5
     - A core reset asserted during a table access can damage stored words,
       yet the tables were taken as kept.
     - moderate
     - ``TABLE_VALID`` per set, cleared by core reset; voices of an invalid
       set read nothing and are silent.
     - bench ``test=reset_core`` and ``test=edges``

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With at most two requests outstanding, request ``r`` can only be
       accepted once frame ``r - 2`` has been handed over. That happens
       after the decimator's tail during frame ``r - 1``, so back-to-back
       frames would need the request queued before the tail ends, and the
       lane idles for the tail otherwise.
     - moderate
     - Up to three requests are accepted, so request ``r`` can wait in the
       core while frames ``r - 2`` and ``r - 1`` finish.
     - bench ``test=workload`` (``frame_cycles``)
   * - D2
     - A commit that flips at the edge ending tick cycle 127 meets the page
       lookup of voice 0, which is made one cycle ahead of its SRAM read.
     - minor
     - The flip is made in a cycle with no voice issued, so every voice of
       the next tick reads its new page.
     - bench ``test=pages``

Release 1.1 plan
----------------

The plan for release 1.1 (power recovery, spare cells, decoupling and
bounding timing models) was reviewed against its limits and budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A spare flip-flop with its clock and scan inputs tied and its output
       open is a register with no clock (``check_setup -no_clock`` fails), a
       flop in no chain (the floorplan check and the scan shift fail) and,
       if marked ``dont_touch``, stops the tree builder.
     - serious
     - Spare flip-flops are scan flip-flops of their domain, clocked by a
       leaf of its tree, stitched into its chain at any place but the last,
       created before scan stitching and not ``dont_touch``.
     - ``make check-floorplan``, ``make check-scan``, sign-off constrained
       and clocks on the release 1.1 layout (run release-5)
   * - P2
     - A tree with leaf clusters of 16 sinks breaks the library's fanout
       limit of 8, which sign-off holds on clock nets too, so about 590
       leaf drivers stay whatever their size.
     - serious
     - Leaf fanout stays at 8. The savings come from the branch and
       repeater buffers (``buf_8`` in place of ``buf_16``, a repeater every
       200 um) and ``buf_2`` leaves, each trial judged on fanout, clock
       slew and skew beside power.
     - trials tree-1 to tree-9 (clock power record); sign-off electrical
       and ``make check-clocks`` in run release-5
   * - P3
     - Taking clock-buffer area out lowers utilization to about 51.5%, and
       the project's check failed outside 52 +/- 0.5 points, while no cell
       may be added to hold the figure up.
     - serious
     - The outline stays frozen. The check tests the frozen die and core
       and a ceiling of 52.5%, and the README gives the measured figure
       beside the 52% that sized the outline.
     - ``make check-utilization``, sign-off goal on ``die_area_um2``
       (run release-5)
   * - P4
     - Power was averaged over the whole bench run, reset and table loading
       included, so slower table loading would lower the figure with no
       change to the sustained frames. Over the frames alone release 1.0
       draws 58.25 mW, not 39.65 mW.
     - serious
     - Power and static IR drop are taken from the bench's
       ``workload_from_ns`` to ``workload_to_ns``; the goal is at most
       49.5 mW, 15% below 58.25 mW; release 1.0's figures are restated.
     - sign-off power and ir with the window (runs r10 and release-5);
       ``signoff run --only lock``
   * - P5
     - Decap placed before detailed routing is removed by the ECO stage,
       which removes every filler before its repair and places fill alone
       afterwards, so the final layout again holds none.
     - moderate
     - Decap is placed before the trunks' detailed route with part of each
       row left free for hold cells, the ECO stage keeps it, and its
       capacitance is counted on the final database.
     - ``make check-decap`` on the final database and sign-off DRC (run
       release-5)

Release 1.2 plan
----------------

The plan for release 1.2 (``CTRL.DED_STOP`` and the revision in ``ID``,
made on the metal layers of release 1.1) was reviewed against the frozen
layout, the bench and the spare groups.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Every bench run reads ``ID`` at start-up and expects 0x5754_4F01,
       and the register test writes all ones to ``CTRL`` and expects 1
       back, so on the patched RTL every run fails. The ``pages`` case
       file holds the same two expectations.
     - serious
     - The bench patch changes those expectations alone, adds the
       ``DED_STOP`` test, and reads the cases that the patched model
       writes into the copy, where ``pages.hex`` differs in exactly those
       two reads.
     - sign-off bench and gatesim of the ECO configuration; the bench
       patch in the run record (run release-6)
   * - E2
     - A rebuild of release 1.1 at another thread count or tool version
       can place and route differently, and the ECO would then pass the
       frozen check against a base that no wafer carries.
     - serious
     - The flow defaults to release 1.1's 8 threads; a per-layer digest
       of release 1.1's GDS is committed with the tool versions, and
       ``make`` compares the rebuilt base with it before the ECO stage.
     - ``make eco-base-check``, seen to fail on a shape added on Metal2
       and on Activ (``make eco-base-check-test``); sign-off frozen and
       ``make mask-report`` (run release-6)
   * - E3
     - A double error in the last voices of a frame is counted after the
       next frame has been decided, so one more frame runs.
     - moderate
     - The specification gives the latency (counted 12 cycles after the
       voice issues, so voices 107 to 119 of tick 15 no longer stop the
       next frame), and the bench checks voices 106, 107 and 119.
     - bench run ``test=windows`` with its ``DED_STOP`` part, on the RTL
       and both netlists (run release-6)
   * - E4
     - The read registers of the AHB slave lie 400 to 440 um from the
       nearest spare group, every spare is X1, and nothing may be resized
       or added, so a long X1 branch or NOR2 leg breaks the slew limit.
     - moderate
     - Every changed net is planned with driver, loads and length; NOR2
       outputs and branches of X1 nets stay within about 150 um of their
       group, the four inputs of the ID correction reach spare_01 through
       freed hrdata repeaters, long legs are BUF, NAND2 or MUX2 outputs
       under 600 um, and slew is read on extracted slow parasitics.
     - the net plan and routed lengths in the run record; sign-off
       electrical and slack of the ECO configuration (run release-6)
   * - E5
     - A ``CTRL`` write crosses the FIFO's synchronizer, so no port-level
       test can put it in the cycle of a double error, and a design in
       which the write wins passes the bench.
     - moderate
     - The interface leaves the port-level order free; the unit bench of
       ``wto_config`` checks that the error wins, and the sign-off fault
       check plants a write-wins variant that it must fail.
     - ``make eco-unit``, sign-off faults, equiv and rtl of the ECO
       configuration (run release-6)

Release 2.0 plan
----------------

The plan for release 2.0 (release 1.2's function in the source, the
release 1.1 power goal and spares in every domain, on all layers) was
reviewed against release 1.2's layout and sign-off figures, the power
breakdown and the clock-tree trials of release 1.1, and the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan leaned on the 2.84 mW of the 805 ``buf_8`` leaves of the
       gated trees, but that figure holds the switching of the register
       clock pins, which stays with any driver. Trial tree-11 saved
       2.77 mW of estimate, about 2.2 mW at sign-off, so the rest of the
       4.45 mW cut had no named source.
     - serious
     - A budget by class, each item measured on the design before any
       layout trial, must reach 4.45 mW at sign-off. The leaves count at
       their internal share and are built and balanced by the tree
       builder.
     - the budget table in ``runs/power_budget.rst`` on the baseline
       (run base-2) and its restatement in ``runs/power_budget_2_0.rst``;
       the sign-off power of the release run (run release-9: 51.03 mW,
       the goal open; release-8: 51.32 mW)
   * - G2
     - Cloning the gates to the leaf clusters saves about nothing. Each
       ``slgcp_1`` clone takes the ungated clock in every cycle, about as
       much as a ``buf_8`` leaf spends while enabled, and 805 clones take
       most of the 8,600 um2 left under the 52.5% ceiling.
     - serious
     - Cloning is not planned. A gate is cloned only above its
       break-even enable rate, with the clones' clock energy and area in
       the trial's figures.
     - the break-even rate in ``runs/power_budget.rst`` and, against
       ``buf_4`` leaves, in ``runs/power_budget_2_0.rst``; no clone
       entered; ``make check-utilization`` of the release run (run
       release-8)
   * - G3
     - The macros are already the earliest core sinks (0.527 ns of skew
       at slow, the macro clock pins first), so an earlier macro clock
       that removes their input hold cells breaks the 0.6 ns limit.
     - moderate
     - The hold cells at the macro inputs are budgeted at zero.
     - the budget table; ``make check-clocks`` of the baseline (run
       base-2) and of the release run (run release-9: 0.457 ns; release-8:
       0.486 ns, the SRAM clocks inside the registers' spread)
   * - G4
     - The clock-power estimate keeps the tool's default activity on
       data nets and gate enables, and its ratio of 0.8 to sign-off was
       found for the tree alone. New register gates would be judged at a
       default enable duty, and hold cells and repair buffers do not
       exist at the clock-tree stage.
     - moderate
     - The estimate is annotated with the workload's activity over the
       window and calibrated on the baseline layout. Items that move hold
       cells or repair buffers are judged on routed trials with the
       sign-off power check.
     - the calibration in ``runs/power_budget.rst`` (run base-2); the
       trials at global route with their hold cells
       (``runs/clock_tree_2_0.rst``) and the sign-off power of the
       release run (run release-8)
   * - G5
     - A clear of ``DED_COUNT`` is an AHB write that crosses the FIFO's
       synchronizer, so the top-level bench cannot place it in the cycle
       of a double error, and a port-level test would miss the cycle or
       pass by chance.
     - moderate
     - The rule is checked in the unit bench of ``wto_config`` with a
       planted fault of its own, and the interface leaves the port-level
       order free.
     - ``make unit``, ``make unit-faults`` and the sign-off faults check
   * - G6
     - The data cases of release 1.1 expect the old revision
       (``pages.hex`` holds the ``ID`` word 0x5754_4F01 and a ``CTRL``
       read of 1), so with 0x5754_4F03 in the RTL the old case fails the
       pages run, and a regenerated case no longer matches a copy locked
       for release 1.1.
     - moderate
     - ``tb/`` and every file of ``tests/cases`` are released from the
       lock for the source step, regenerated by the model, and locked
       again together before the layout work.
     - sign-off bench on the new source (run base-2); the lock check of
       the layout step (runs release-8 and release-9, 3 of 3)
   * - G7
     - The plan's total of about 4.0 mW took 3.3 mW for the tree from
       ``buf_2`` leaves (skew 0.675 ns as a swap) and ``buf_4`` branches
       measured at 0.470 ns of clock slew. With the named cells and the
       limits the tree gives less, a rebuilt tree can save less than a
       swap, and new register gates cost data buffers and hold cells.
     - serious
     - The budget is restated with ``buf_4`` leaves, ``buf_2`` balancing
       and delay cells and slew-limited branches, and an ungated group
       gets an enable only where its measured saving exceeds its cost.
       The goal stays open unless a newly measured item closes the gap.
     - ``runs/power_budget_2_0.rst`` (``make power-restated`` on base-2:
       3.26 mW at most, 4.14 mW needed); the tree trials in
       ``runs/clock_tree_2_0.rst``; the power by class and item of the
       release run against base-2 in ``runs/release_8.rst``
   * - G8
     - Cloning was figured against ``buf_8`` leaves and screened by slew
       at typical, while the leaves become ``buf_4`` and ``slgcp_1``, the
       kit's only clock gate, passes 0.4 ns at slow only below about
       0.06 pF.
     - serious
     - Cloning is figured against ``buf_4`` leaves, screened at the slow
       corner, and enters only where the rebuilt tree shows a gain.
     - the cloning line of ``runs/power_budget_2_0.rst`` (0.009 mW for 46
       clones within the slew, so no clone enters); clock slew of the
       release run at slow (run release-9: 0.218 ns; release-8: 0.221 ns)
   * - G9
     - The flow gives a spare group the clock of most scan flops within
       reach, so groups at the output buffer would all come out on
       ``core_clk`` and one of ``hclk`` and ``core_clk`` would lose at the
       AHB slave, leaving a metal change in the losing domain without a
       flop in reach.
     - moderate
     - A group at either end takes one spare flop for each domain with
       registers within its reach, clocked, chained and reset in its own
       domain.
     - ``make check-floorplan`` (every register of ``u_ahb``, the
       configuration read return and ``u_outbuf`` within reach of a flop
       of its domain) and ``make check-floorplan-spare-test`` (a far
       register and a wrongly clocked flop refused); ``make check-scan``
       of the release run (run release-9: 4,832 flops, 52 of them spares;
       release-8: 4,834 and 54)
   * - G10
     - Trials ranked at the clock-tree stage lack the hold cells that
       routing adds, and weaker leaves move every register's arrival, so
       the ranking can reverse after routing.
     - moderate
     - Each trial goes through the route stage's global route with its
       hold repair and is ranked there, at most three trials before one
       is routed and judged by the sign-off power check.
     - the trial table of ``runs/clock_tree_2_0.rst`` (tree-22-1 to
       tree-22-3 at global route); the sign-off power of the release run
       (run release-8)
