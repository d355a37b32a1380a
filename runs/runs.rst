Runs
====

Each row is one run of the flow on the full-size design. Slack is at the
slow aged corner (1.08 V, 125 C, cell derate 1.113 late and 0.95 early, nets
5%) in the functional mode, with ideal clocks before the clock tree. Area is
the standard-cell area of the database after the stage, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - core WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - place-8a
     - 8 buses, netlist of 26,428 logic cells
     - placement
     - +0.296
     - 0
     - not run
     - not run
     - not run
     - not recorded
   * - place-8b
     - 8 buses, netlist of 26,413 logic cells
     - placement
     - +0.942
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 561,230
   * - place-10
     - 10 buses, commit 32daed0, 27,441 logic cells
     - placement
     - +1.040
     - 0
     - not run
     - not run
     - not run
     - 539,512 before placement repair
   * - route-1
     - 10 buses, placed database of place-10
     - routing, fill, GDS
     - +0.950 (sign-off)
     - 0
     - +0.008 (sign-off)
     - 0
     - router 0, sign-off DRC 0
     - 649,530
   * - route-2
     - 10 buses, placed database of place-10
     - routing, fill, GDS
     - +0.743 (sign-off)
     - 0
     - -0.008 fast (sign-off)
     - 0
     - router 0, sign-off DRC not run
     - 654,169
   * - route-3
     - 10 buses, placed database of place-10
     - routing, fill
     - +0.561 (flow, extracted)
     - 0
     - -0.022 fast (flow, extracted)
     - 0
     - router 0, sign-off DRC not run
     - not recorded
   * - route-4
     - 10 buses, placed database of place-10
     - routing, fill
     - +0.701 (flow, extracted)
     - 0
     - +0.021 fast (flow, extracted)
     - 0
     - router 0, sign-off DRC not run
     - not recorded
   * - route-5
     - 10 buses, placed database of place-10, flow of commit d73a8b6
     - routing, fill, GDS
     - +0.804 (sign-off)
     - 0
     - +0.072 fast (sign-off)
     - 0
     - router 0, sign-off DRC 0, LVS clean
     - 662,417
   * - release-1
     - 10 buses, commit 454d950 from a clean checkout, refitted outline
     - final layout, views, whole sign-off
     - +0.865 (sign-off)
     - 0
     - +0.032 fast (sign-off)
     - 0
     - router 0, sign-off DRC 0, LVS clean
     - 663,252
   * - layers-1
     - clock-tree database of release-1, trunk re-route step (one pass)
     - routing, fill
     - +0.600 (flow, extracted)
     - 0
     - +0.005 fast (flow, extracted)
     - 0
     - router 0, sign-off not run
     - not recorded
   * - layers-2
     - clock-tree database of release-1, trunk re-route step (two passes)
     - routing, fill, final
     - +0.600 (flow, extracted)
     - 0
     - +0.005 fast (flow, extracted)
     - 0
     - router 0, sign-off not run
     - not recorded

   * - trunks-1
     - global route of release-1's clock-tree database, trunks routed alone on Metal2 to Metal5
     - trunk routing
     - not run
     - not run
     - not run
     - 0
     - router 0; clock-layer report 804 segments
     - not recorded
   * - trunks-2
     - as trunks-1, Metal4 as the lowest routing layer
     - trunk routing
     - not run
     - not run
     - not run
     - 0
     - router 0; clock-layer report 0 segments
     - not recorded
   * - trunks-3
     - trunks of trunks-2 held, signal nets routed around them
     - routing
     - not run
     - not run
     - not run
     - 0
     - router 0, checker 35 notches on trunks; clock-layer report 0 segments
     - not recorded
   * - release-2
     - 10 buses, commit d559228 from a clean checkout beside the locked limits, trunks routed first
     - final layout, views, whole sign-off
     - +0.778 (sign-off)
     - 0
     - +0.040 fast (sign-off); -0.004 fast (flow and views)
     - 0
     - router 0, sign-off DRC 0, LVS clean; clock-layer report 0 segments
     - 663,083
   * - eco-1
     - routed database of the flow of commit d559228, ECO stage
     - ECO
     - +0.595 (flow, extracted)
     - 0
     - +0.046 fast (flow, extracted)
     - 0
     - router 0; clock-layer report 0 segments
     - not recorded

   * - release-3
     - 10 buses, commit 0ca2f08 from a clean checkout beside the locked limits, ECO stage on
     - final layout, views, whole sign-off
     - +0.777 (sign-off)
     - 0
     - +0.078 fast (sign-off); +0.046 fast (views)
     - 0
     - router 0, sign-off DRC 0, LVS clean; sign-off electrical failed (9 pins at 0.842 ns slew)
     - 663,390
   * - release-4
     - 10 buses, commit 72594db from a clean checkout beside the locked limits, ECO stage on timing only
     - final layout, views, whole sign-off
     - +0.778 (sign-off)
     - 0
     - +0.078 fast (sign-off); +0.046 fast (views)
     - 0
     - router 0, sign-off DRC 0, LVS clean; clock-layer report 0 segments
     - 663,350
   * - r10
     - 10 buses, commit 72737dd (release 1.0) from a clean checkout, with the windowed power of the locked limits
     - final layout, views, whole sign-off
     - +0.778 (sign-off)
     - 0
     - +0.078 fast (sign-off)
     - 0
     - router 0, sign-off DRC 0, LVS clean; power 58.25 mW over the workload's frames; record failed on the new window only
     - 663,350
   * - trial-1
     - commit b387989: the RTL with 125 clock gates (27,813 cells) and the ``buf_8`` tree of trial tree-9
     - final layout, views, whole sign-off
     - +0.836 (sign-off)
     - 0
     - +0.071 fast (sign-off)
     - 0
     - router 0, sign-off DRC 0, LVS clean; electrical failed (4 clock roots at fanout 16); power 53.41 mW
     - 667,160
   * - release-5
     - commit 1f29c09 from a clean checkout beside the locked limits: 125 clock gates (27,813 cells), ``buf_8`` tree, spare cells, decap
     - final layout, views, whole sign-off
     - +1.026 (sign-off)
     - 0
     - +0.075 fast (sign-off); +0.050 fast (views)
     - 0
     - router 0, sign-off DRC 0, LVS clean; goals failed on power alone (53.95 mW against 49.5)
     - 674,403
   * - base-1
     - commit 66d1667 (release 1.1) from a clean checkout beside the locked limits, 8 threads
     - final layout, views, whole sign-off
     - +1.026 (sign-off)
     - 0
     - +0.075 fast (sign-off)
     - 0
     - router 0, sign-off DRC 0, LVS clean; SIGNOFF OPEN on the power goal; all 16 recorded figures equal release-5's; the GDS digest committed from it
     - 674,403
   * - eco-1
     - release 1.2 patches on base-1's database; hrdata[1:0]'s output buffers freed for the ID correction
     - ECO layout, part of the sign-off (stopped after electrical)
     - passed (figure not kept)
     - 0
     - passed (figure not kept)
     - 0
     - router 0, antennas 0; sign-off electrical failed on port_buffers (hrdata[0], hrdata[1] without output buffer)
     - 674,403
   * - eco-2
     - as eco-1, with the repeaters of hrdata[3:0] freed instead; 6 threads
     - ECO layout, whole sign-off outside ``/work``, own checks
     - +1.026 (sign-off)
     - 0
     - +0.075 fast (sign-off)
     - 0
     - router 0, antennas 0, sign-off DRC 0, LVS clean, frozen and equiv passed; 30 passed, only the record row missing; own reset check failed on the old ``ID``
     - 674,403
   * - release-6
     - commit 577c1ad from a clean checkout beside the locked limits, 8 threads: release 1.1 rebuilt, checked against its digest, and the change made on it (13 spare cells, 44 nets rerouted)
     - both layouts, views, whole sign-off of both configurations (the release 1.2 command by hand, see its record)
     - +1.026 (sign-off, both)
     - 0
     - +0.075 fast (sign-off, both)
     - 0
     - router 0, sign-off DRC 0, LVS clean on both; release 1.2 SIGNOFF PASS (31 passed); release 1.1 SIGNOFF OPEN on the power goal (53.95 mW)
     - 674,403 (both)
   * - base-2
     - commit 1197333 (the release 2.0 source: release 1.2's function with ``ID`` 0x5754_4F03, 27,871 cells) from a clean checkout beside the locked limits, 8 threads; stopped at the routing stage's bound (-0.653 ns at global route), continued at aec48d7 from the routing stage
     - final layout, views, whole sign-off
     - +0.897 (sign-off)
     - 0
     - +0.068 fast (sign-off)
     - 0
     - router 0, sign-off DRC 0, LVS clean; SIGNOFF OPEN on the power goal alone (53.64 mW); own SRAM access power 35.40 mW against the check's 24.26 mW
     - 673,721
   * - bench-2
     - commit fc47873's bench (``ded_both``, ``ded_half``, ``ded_audio_reset``) and faults on base-2's netlists
     - sign-off design, bench, gatesim, coverage, mutants, faults
     - not run
     - not run
     - not run
     - not run
     - bench 17 of 17, gatesim 24 of 24, coverage 99.9%/98.9%, mutants 29/30 and 17/20, faults 3 of 3
     - not run
   * - tree-20, tree-21
     - commit ec5d8d8's placement; probes of the tree builder's cells (seven clock-tree stages, stopped before any repair at global route)
     - clock-tree stage
     - not ranked
     - not ranked
     - not ranked
     - not run
     - leaves stayed ``buf_8`` with a ``buf_8`` root; swapping them after the builder left 0.705 to 0.875 ns of register skew
     - not read
   * - tree-22-1
     - commit ec5d8d8's placement; builder ``buf_4`` throughout, balancing ``buf_2``
     - global route with repair
     - -0.000
     - -0.000
     - +0.074 fast
     - 0
     - skew with the SRAMs 0.532 ns, clock slew 0.265 ns; tree and gates 6.87 mW estimated (baseline 9.38); chosen
     - not read
   * - tree-22-2
     - as tree-22-1, balancing ``buf_4``
     - global route with repair
     - +0.005
     - 0
     - +0.076 fast
     - 0
     - skew 0.508 ns, slew 0.267 ns; 7.15 mW estimated
     - not read
   * - tree-22-3
     - as tree-22-1, builder ``buf_2``
     - global route, stopped by the route stage's bound
     - -0.923
     - not read
     - -0.534
     - 0
     - skew 1.066 ns at the clock-tree stage
     - not read
   * - tree-23
     - commit c327aac's placement (run release-7's), SRAM clock window 0.35 ns
     - global route with repair
     - +0.001
     - 0
     - +0.078 fast
     - 0
     - skew with the SRAMs 0.540 ns (release-7 with 0.45 ns: 0.648 ns)
     - not read
   * - release-7
     - commit c327aac (tree from ``buf_4``, end spares, SRAM clock window 0.45 ns) from a clean checkout beside the locked limits, 8 threads; the carried trial
     - final layout, views, whole sign-off
     - +0.628 (sign-off)
     - 0
     - +0.050 fast (sign-off)
     - 0
     - SIGNOFF OPEN on the power goal alone (51.281 mW); skew 0.648 ns at global route, 0.565 ns at sign-off
     - 669,904
   * - release-8
     - commit 4670a0a (release 2.0: the same with the SRAM clock window 0.35 ns) from a clean checkout beside the locked limits, empty home, 8 threads
     - final layout, views, whole sign-off, ``--release``
     - +0.620 (sign-off)
     - 0
     - +0.043 fast (sign-off)
     - 0
     - router 0, sign-off DRC 0, LVS clean; SIGNOFF OPEN on the power goal alone (51.322 mW), ``--release`` FAIL on it; skew 0.486 ns; own SRAM access power 35.40 mW
     - 670,865
   * - release-9
     - commit 7122b80 (release 2.0 with the ``STATUS`` mend) from a clean checkout beside the locked limits, empty home, 8 threads; stopped in the route stage on a trunk NS Metal, moved on to e76407e (the notch fill takes it) and resumed from the route stage
     - final layout, views, whole sign-off
     - +0.681 (sign-off)
     - 0
     - +0.050 fast (sign-off)
     - 0
     - router 0, sign-off DRC 0, LVS clean; SIGNOFF OPEN on the power goal alone (51.028 mW); skew 0.457 ns
     - 666,484

Records
-------

* *Release 2.0 with the STATUS mend* (release-9): the bench before and
  after the mend, the stopped route stage and the notch fill, the release
  run's verdict, own checks and the base digest (``runs/release_9.rst``).

* *Release 2.0, first layout* (release-8, release-7): the release run, its ``--release``
  verdict, own checks, power by class and item against base-2, the SRAM
  access count, the carried trial and the base digest
  (``runs/release_8.rst``).

* *Clock tree of release 2.0* (tree-20 to tree-23): where the ``buf_8``
  leaves came from, the three trials at global route and the SRAM clock
  window (``runs/clock_tree_2_0.rst``).
* *Power budget of release 2.0, restated* (base-2): data buffers and logic
  by unit and net class, the tree items with the new cells and the limits,
  cloning and enables (``runs/power_budget_2_0.rst``).

* *Baseline of release 2.0* (base-2, bench-2): the stop at global route,
  every sign-off and own figure beside release 1.2's, power by class and
  unit, the SRAM power by access, and the new bench on the baseline's
  netlists.

* *Power budget of release 2.0* (base-2): each item of the plan's budget
  measured under the sign-off power check's own setup, the cloning
  break-even, and the calibration of the clock-power estimate.

* *Release 1.2 sign-off* (base-1, eco-1, eco-2, release-6): the base and
  its digest, the plan and routing of the changed nets, the trials of the
  antenna repair and of the ID correction's inputs, both configurations'
  verdicts, the mask report and the bench patch.

* *Release 1.1 sign-off* (release-5): every check but the power goal
  passed, with every own check and the read-back of the views.

* *Power of release 1.1 over the workload* (release-5): the windowed power
  by class and unit against release 1.0's.

* *Clock tree power* (tree-base, tree-1 to tree-11, trial-1): the tree
  builder's buffer choices by trial, the tree of ``buf_8`` branches and
  ``buf_2`` leaves, the fanout split and the weaker-leaf trial that broke
  skew.

* *Power of release 1.0 over the workload* (r10): the windowed power by
  cell class and by unit.

* *Clock trunks below Metal4* (layers-1, layers-2, trunks-1 to trunks-3):
  the causes of the failing clock-layer report, the re-route step that was
  not taken into the flow, and the trunk-first routing that was.

* *Whole sign-off with the trunks routed first* (release-2, eco-1): the
  first whole run of the trunk-first flow, SIGNOFF PASS with every own check
  passing, and the views' hold miss that put the ECO stage into the flow.

* *Release 1.0 sign-off* (release-4): SIGNOFF PASS with every own check,
  the clock-layer report and the read-back of the views passing.

* *Whole sign-off with the ECO stage* (release-3): the electrical failure
  that the ECO stage's slew repair caused, and why that stage now repairs
  timing only.

* *Whole sign-off from a clean checkout* (release-1): ``make signoff`` on
  the refitted outline, SIGNOFF PASS, and the own checks with the
  clock-layer report that failed.

* *Clock tree: SRAM clocks and skew*: the stock tree's faults and the
  balancing, SRAM clock and gate-enable fixes of the clock-tree stage.
* *Routing: slew after extraction* (route-1 to route-5): the fitted layer
  parasitics, the slew margins and the repair after hold that cleared the
  extracted slew violations.

* *First routed layouts* (route-1, route-2): the sign-off command on the
  first two routed databases, the netlist name clash it found, and what is
  left for the ECO stage.

* *Logic checks on the placed database*: structure, equivalence, crossings
  and gate-level simulation of place-10, and the bench check that they
  corrected.
* *Number of mix buses from the first synthesis*: the cell counts at 6, 8
  and 10 buses and the choice of ten.
* *Read capture registers at placement* (place-8a to place-8b): why the
  capture registers are placed beside their macros before global placement.
