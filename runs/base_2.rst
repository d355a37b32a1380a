Baseline of release 2.0 (base-2)
================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run on a fresh clone
of commit 1197333 (the release 2.0 source) in ``/work``, beside the locked
limits, with an empty home directory and release 1.1's flow. It is the
baseline of the power work and no release. It started at 07:21 and stopped
at 07:42 in the routing stage, whose own bound stops a run before detailed
routing when the global-route estimate reads more than a set miss::

    slow   setup worst   -0.653 ns  total     -3.735 ns
    Error: route.tcl, 41 global route: setup -0.653 ns, hold -0.012 ns; stopped before detailed routing

The path was the core reset's recovery into the gated decimator registers
(``u_core_reset.second`` to ``u_decimator.ticks_ready[2]/RESET_B``), through
a string of ``buf_1`` and ``buf_2`` that placement built for the reset's
fanout. The clock-tree stage had read +0.042 ns on the same database, and
release 1.1 read -0.241 ns at this point and +1.026 ns at sign-off, so the
bound of -0.5 ns stopped a run that the repair right after it mends.
Commit aec48d7 moved the bound to -1.0 ns and changed nothing else. The
clone was brought to aec48d7 and ``make signoff`` went on from the routing
stage (the stages before it kept their stamps). The repair at global route
gave +0.024 ns, the ECO stage +0.701 ns, and the run ended at 09:47 with
exit 0, 122 minutes after the restart, of which the DRC deck took 62.

Sign-off
--------

The sign-off command gave **SIGNOFF OPEN**: 29 checks passed, the goals
open on power alone, as ``signoff/pending`` lists::

    PASS  drc          3 of 3 items passed, 3709 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 53.636 (at most 49.5) [open: ...]
    SIGNOFF OPEN dockage_wto (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

The bench of this run is the one of commit 1197333. The bench with the
tests of commit fc47873 ran on this run's netlists in run bench-2 (below).

=========================================  ==================================  ===================================
figure                                     base-2 (release 2.0 source)         release-6 (release 1.2)
=========================================  ==================================  ===================================
setup, slow, functional / shift            +0.897 ns / +2.586 ns               +1.026 ns / +2.158 ns
worst setup path                           ``u_table_e0`` read data capture    the same
hold, slow / fast                          +0.205 ns / +0.068 ns               +0.187 ns / +0.075 ns
data slew at slow                          0 pins over; 0.590 ns at            0 pins over
                                           ``u_param_hi`` ``A_ADDR[0]``
                                           (its limit 0.595 ns)
fanout                                     0 pins over 8                       0
power over the workload frames             53.636 mW                           53.952 mW
static IR drop                             VDD 0.038%, VSS 0.028%              VDD 0.028%, VSS 0.030%
DRC, LVS, antennas                         0 (3 of 3), 13 of 13, 1 of 1        the same
equivalence, RTL, structure, crossings     6 of 6, 7 of 7, 7 of 7, 11 of 11    the same
bench, gate-level simulation               17 of 17, 24 of 24                  17 of 17, 24 of 24
coverage lines, branches                   99.9%, 98.9%                        99.9%, 98.9%
mutants all, control                       29 of 30, 17 of 20                  29 of 30, 17 of 20
synthesis cells, placed cells              27,871, 41,838                      (metal change of 1.1)
=========================================  ==================================  ===================================

Own checks
----------

Every own check of ``make signoff`` passed on the baseline:

==========================  =================================================================
check                       base-2
==========================  =================================================================
reset (``check-reset``)     30 samples, 0 unknown outputs
scan (``check-scan``)       10 chains, 4,824 flops, all shift
skew (``check-clocks``)     core 0.557 ns slow (``u_delay`` macro first at 3.306 ns,
                            ``u_config.param_lo_wdata[61]`` last at 3.863 ns), 0.205 ns fast;
                            clock slew 0.261 ns slow, 0.123 ns fast over 8,833 pins
clock trunks                844 trunk nets, 0 segments below Metal4, nearest other net 0.422 um
GDS, utilization, decap     no TopMetal2; 52.28%; 74,990 cells, 2,590.2 pF
views                       read back; 5,798 arcs of 12 models within 5 ps of flat timing
unit bench                  63 checks of commit aec48d7, write-wins fault caught
==========================  =================================================================

Core skew rose from release 1.2's 0.527 ns to 0.557 ns, 43 ps inside the
0.6 ns limit. The macros are the earliest sinks, as before.

The fail tests of the metal-change machinery ran at commit 2de096f on this
run's GDS after the run (``make eco-base-check-test mask-report-test``)::

    gds_digest: PASS 34 layers equal to build/metal/tests/base.digest
    eco-base-check-test: a shape added on Metal2 was found
    eco-base-check-test: a shape added on Activ was found
    eco-base-check-test: PASS
    mask_report: FAIL 5 frozen layers differ: Activ.drawing, GatPoly.drawing, Cont.drawing, pSD.drawing, NWell.drawing
    mask-report-test: a moved cell fails the report
    mask-report-test: PASS

Power by class and unit
-----------------------

``make power-breakdown`` with ``POWER_BEFORE`` naming run release-6 (the
release 1.2 layout, whose power equals release 1.1's to 2 uW)::

    Run release-6: power_mw 53.95 (internal 42.88, switching 11.00, leakage 0.07, clock 9.73, sequential 11.25, combinational 8.71, macro 24.26)
    Run base-2: power_mw 53.64 (internal 42.62, switching 10.95, leakage 0.07, clock 9.38, sequential 11.29, combinational 8.71, macro 24.26)

=============================  ============  =========  =========
class                          release-6 mW  base-2 mW  change mW
=============================  ============  =========  =========
SRAMs                          24.26         24.26      -0.00
registers                      11.25         11.29      +0.03
clock buffers                  9.43          9.08       -0.36
clock gates                    0.30          0.30       +0.00
data buffers and hold cells    3.93          3.91       -0.02
antenna diodes, tie and fill   0.06          0.06       -0.00
other logic                    4.72          4.75       +0.03
total                          53.95         53.64      -0.32
=============================  ============  =========  =========

=============  ============  =========
unit           release-6 mW  base-2 mW
=============  ============  =========
``u_lane``     11.94         12.02
clock tree     9.43          9.08
``u_phase``    5.70          5.71
``u_param_lo`` 5.10          5.05
``u_param_hi`` 5.02          5.01
table SRAMs    10.46         10.46
``u_delay``    2.34          2.35
``u_decimator`` 1.94         1.89
``u_mixbus``   0.81          0.82
``u_config``   0.70          0.76
other          0.51          0.49
=============  ============  =========

The rebuilt tree has 1,873 clock buffers against 1,905, with 31 fewer
``buf_8`` and five more ``buf_16``, which accounts for the change. The baseline is 4.14 mW over the
goal of 49.5 mW.

SRAM power by access
--------------------

``make sram-power`` with the baseline's sign-off folder, on a clean clone of
commit 3c7cbfe (261 s with the bench already built; the window is the
sign-off's, 137,183 to 552,791 ns, 41,561 clock edges)::

    instance            master                            access mW  independent mW  sign-off mW  access / sign-off
    u_param_lo.u_macro  RM_IHPSG13_1P_256x64_c2_bm_bist   4.654      4.365           4.380        1.06
    u_param_hi.u_macro  RM_IHPSG13_1P_256x64_c2_bm_bist   4.654      4.365           4.380        1.06
    u_phase.u_macro     RM_IHPSG13_2P_256x32_c2_bm_bist   5.575      5.232           5.333        1.05
    u_delay.u_macro     RM_IHPSG13_1P_1024x32_c2_bm_bist  3.301      1.944           1.966        1.68
    u_table_e0.u_macro  RM_IHPSG13_1P_1024x64_c2_bm_bist  4.305      2.029           2.050        2.10
    u_table_e1.u_macro  RM_IHPSG13_1P_1024x64_c2_bm_bist  4.304      2.029           2.050        2.10
    u_table_o0.u_macro  RM_IHPSG13_1P_1024x64_c2_bm_bist  4.305      2.029           2.051        2.10
    u_table_o1.u_macro  RM_IHPSG13_1P_1024x64_c2_bm_bist  4.304      2.029           2.050        2.10
    total               8 macros                          35.402     24.021          24.260       1.46

Each table macro is read at 19,482 or 19,483 of the 41,561 edges (0.469,
60 of 128 slots), and 91.83 pJ a read gives 4.30 mW where the sign-off
check gives 2.05 mW. The "independent" column weighs the same energies by
the product of the enable pins' own duties from the sign-off's activity
file, and comes within 0.24 mW of the sign-off figure, so the difference is
the check's weighting alone: it counts the square of the access rate. The
counts are those of release 1.2 (run release-6's activity gives the same
duties to four decimals). With the access figure the baseline draws about
64.8 mW over the frames (53.64 + 11.14 mW). The goal stays on the sign-off
figure, and the check's weighting is listed in ``signoff/pending``
(``own:power:sram_access``).

Bench of release 2.0 (bench-2)
------------------------------

``signoff run signoff/dockage_wto.toml --only
design,bench,gatesim,coverage,mutants,faults -j 4`` on a clean clone of
commit fc47873 whose ``build/synth`` and ``build/final`` were this run's:

=============  ==========================================================
check          bench-2
=============  ==========================================================
design         14 of 14
bench          17 of 17 items, 12 runs, 11.9 s of simulation in all
gatesim        24 of 24 (12 runs each on base-2's synthesized and final
               netlists, from random starts and from all ones)
coverage       lines 99.9%, branches 98.9% (the design's own bench alone)
mutants        29 of 30 and 17 of 20; survivors 15, 93, 98 and 104, the
               four of release 1.2 (verification plan, *Mutants*)
faults         3 of 3: write-wins, clear keeps count, clear masks STOP
=============  ==========================================================

Not run
-------

The hand-off views of the baseline were built and read back but are not
handed off, since no release is declared. ``signoff run --release`` was not
run. The bench of commit fc47873 did not run inside this ``make signoff``
but on its netlists afterwards (bench-2), and its unit bench of 106 checks
and three faults ran in ``make unit`` and ``make unit-faults`` outside it.
