Release 2.0 with the STATUS mend (release-9)
============================================

Run
---

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run on a clean clone
of commit 7122b80 in ``/work``, beside the locked limits, with an empty home
directory and no other environment than the tools' path. It started at
02:36 and stopped at 03:31 in the route stage: the trunk notch check
reported one NS Metal of 0.06 x 0.002 um on Metal4 at (1621.0, 317.0)
between two shapes of ``clkdelay_net19911`` beside 29 Metal Spacing
notches, and the fill stops on any violation that it does not take.
Commit e76407e lets the fill take NS Metal between shapes of one net (on
a copy of the stopped run's ``trunks.odb`` the flow's three rounds filled
30, then 40, then nothing, the same twice). The clone was moved on to
e76407e, which changes no input of the stages before the route stage, and
the same command was started again at 04:06: the netlist, floorplan, scan,
grid, placement and clock-tree stages were kept (their stamps unchanged),
and the route stage and everything after it ran again. It ended at
07:42 with exit 0 (215 minutes from the restart, 270 with the first
part). The route stage took 04:06 to 05:30 and the sign-off command 06:07
to 07:23 (the DRC deck 90 minutes), beside CI runs at low priority.

The layout is release 2.0's with the ``STATUS`` mend: the same flow,
clock tree, SRAM clock window and spare groups as run release-8, on the
netlist of the mended RTL (27,865 logic cells in the synthesis log; the
sign-off command counts 27,877 synthesized cells against release-8's
27,871).

The mend and its test
---------------------

The bench's ``status_idle`` test reads ``STATUS`` back to back while 64
frames end with ``STOP`` set and nothing queued, and fails when either bit
reads 1 after both read 0. It runs after ``idle_config`` (the sign-off
command takes twelve runs). ``signoff run --only bench`` on the RTL
before the mend (the content of commit 300247a, in a clone), and on the
mended RTL (commit 20cd848):

======================================================  ===========================================  ====================================
run                                                     before the mend                              after the mend
======================================================  ===========================================  ====================================
``+test=idle_config +seed=6 +then=status_idle``         fails 8 of 64 rounds (6, 8, 10, 15, 39, 41,  passes: 64 frame ends polled, 0 idle
                                                        49, 54); bench 16 of 17                      readings; bench 17 of 17
``+test=status_idle +seed=8`` (the bench binary alone)  fails 3 rounds (5, 6, 9)                     passes: 64 frame ends, 0 idle
                                                                                                     readings
======================================================  ===========================================  ====================================

The first failure before the mend::

    BENCH FAIL 920173.7 ns status_idle: round 6: STATUS read idle at 919973.7 ns with STOP set
    and nothing queued, then 0x02 at 920173.7 ns

The messages of commits 300247a and 20cd848 say 9 failing rounds; the
ninth ``BENCH FAIL`` line of that run is the test's summary
(``status_idle: 8 errors``). On the mended RTL, coverage (99.9% lines,
98.9% branches), mutants (29 of 30, 17 of 20, the same four survivors) and
faults (3 of 3) passed in a run of their own before the layout, and again
within the sign-off below.

Sign-off
--------

The sign-off command gave **SIGNOFF OPEN**: 29 checks passed, the goals
open on power alone, as ``tb/pending`` lists::

    PASS  bench        17 of 17 items passed, 926 s
    PASS  mutants      2 of 2 items passed, 1605 s
    PASS  lvs          13 of 13 items passed, 1649 s
    PASS  drc          3 of 3 items passed, 5428 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 51.028 (at most 49.5) [open: ...]
    SIGNOFF OPEN dockage_wto (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

The pending text that it printed was the clone's (release-8's figures);
the head's row carries release-9's and changes no verdict.

``signoff run signoff/dockage_wto.toml --release -j 8 --out <folder>`` on
the same build was started at 07:24 and ended at 08:01 (2,312 s)::

    FAIL  goals        2 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 6 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL dockage_wto (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

Every other check passed (DRC 3 of 3 in 2,299 s). A
release may leave nothing open, so with the power goal open it fails.

=======================================  ======================================  ==========================
figure                                   release-9 (release 2.0)                 release-8 (first layout)
=======================================  ======================================  ==========================
setup, slow, functional / shift          +0.681 ns / +2.118 ns                   +0.620 ns / +2.432 ns
hold, slow / fast                        +0.181 ns / +0.050 ns                   +0.192 ns / +0.043 ns
data slew at slow                        0 pins over; least slack 0.047 ns at    0 pins over; 0.573 ns at
                                         ``u_aud_reset.first/D`` (0.753 ns)      ``u_param_hi`` ``A_ADDR[0]``
                                                                                 (0.595)
power over the workload frames           51.028 mW                               51.322 mW
SRAMs in the sign-off power              24.26 mW                                24.26 mW
static IR drop (worst)                   VDD 0.38 mV (0.032%), VSS 0.36 mV       VDD 0.047%, VSS 0.030%
                                         (0.030%)
DRC, LVS, antennas                       0 (3 of 3), 13 of 13, 1 of 1            the same
equivalence, RTL, structure, crossings   6 of 6, 7 of 7, 7 of 7, 11 of 11        the same
bench, gate-level simulation             17 of 17 (with ``status_idle``),        17 of 17, 24 of 24
                                         24 of 24
coverage lines, branches                 99.9%, 98.9%                            the same
mutants all, control                     29 of 30, 17 of 20                      the same
frame cycles                             2,048                                   2,048
cell area, utilization                   666,484 um2, 52.10%                     670,865 um2, 52.21%
wire length                              2,724,050 um                            2,700,590 um
=======================================  ======================================  ==========================

Own checks
----------

==========================  =================================================================
check                       release-9
==========================  =================================================================
reset (``check-reset``)     30 samples, 0 unknown outputs
scan (``check-scan``)       10 chains, 4,832 flops, all shift; chains 0 to 7 hold 564 or
                            565, chain 8 (``hclk``) 262, chain 9 (``aud_clk``) 56
skew (``check-clocks``)     core 0.457 ns slow, late, over 4,523 sinks
                            (``u_mixbus.bus[3].sum[9]`` first at 3.788 ns,
                            ``u_outbuf.overrun_pulse_reg`` last at 4.245 ns), 0.166 ns
                            fast; clock slew 0.218 ns slow, 0.120 ns fast over 9,347 pins
clock trunks                959 trunk nets on Metal4 and Metal5 at double width, 0 segments
                            below Metal4; nearest other net 0.440 um outside pin access,
                            0.439 um at pin access
GDS, utilization, decap     no TopMetal2 or TopVia2; 52.10%; 75,427 cells, 2,603.4 pF
views                       read back (``check-views``); 5,798 arcs of 12 models within 5 ps of
                            flat timing
unit bench, faults          106 checks; the three faults caught
SRAM access power           35.402 mW for the eight macros (sign-off 24.260 mW)
==========================  =================================================================

The placement put four end spare groups (two west, two east) where
release-8's had five: the flow places them until every register of
``u_ahb``, the configuration read return and ``u_outbuf`` is within reach,
and on this placement four sufficed (the place log gives the farthest
register of each unit at 123.9 to 136.9 um). ``make check-floorplan`` did
not run within ``make signoff``; in CI on a clean clone of e76407e, whose
placement inputs are this run's, it passed with 48 groups and 52 flops,
the farthest register 140.4 um from a spare flop of its domain
(``u_outbuf.word[17].value[2]``), and the spare test refused both bad
inputs.

Base of the next metal change
-----------------------------

``scripts/gds_digest.py`` wrote the per-layer digest of this run's GDS from
a clean checkout of e76407e with ``THREADS=8`` (``signoff/base_2_0.digest``,
34 layers, replacing release-8's). ``make eco-base-check`` from the main
checkout with ``FINAL_GDS`` on this run's GDS and a scratch ``ECO_BUILD``::

    note: flow was 'e76407e', now '5d06b18-dirty'
    gds_digest: PASS 34 layers equal to signoff/base_2_0.digest

The patches and scripts of release 1.2's metal-only change (``eco/``,
``flow/eco*.tcl``, ``signoff/dockage_wto_eco.toml`` at commit b61923f) are
not part of the build or CI; ``flow/eco.mk`` keeps the metal-change rules,
which now default to this digest.

Not run
-------

The power comparison by class and item (``make power-export
power-compare``) was not run against release-8: release-8's export is not
on this machine. ``make eco-base-check-test`` and ``mask-report-test`` were
not run on this GDS. The doubled-edge model comparison of run r10 and the
abstract's test-chip routing (``make check-abstract``) were not repeated.

Figures for the integration notes
---------------------------------

The integration notes take release 2.0's tables and figures from this
run's build: ``make integration-tables`` (``readback/pins.rst``,
``readback/latency.rst``), ``make check-views`` (``readback/sdc_*.log``,
``readback/liberty_vs_flat.rst``, ``views/liberty_*.log``),
``make check-decap``, ``make check-gds``, ``make check-scan``,
``make sram-power`` and the sign-off IR and timing reports, all written
within ``make signoff``. Three project scripts were run afterwards on the
same build, from the main checkout with ``BUILD_DIR`` on the build and
nothing written into it:

* ``scripts/check_floorplan.tcl`` on the placement and on the final
  database: passed on both, 48 groups and 52 flops, 913 registers of
  ``u_ahb``, the read return of ``u_config`` and ``u_outbuf`` within 160 um
  (farthest ``u_outbuf.word[17].value[2]`` at 140.4 um), every channel point
  within 154.6 um of a group; the outputs differ in the utilization line
  alone (50.57% placed, 52.10% final);
* ``scripts/spare_list.tcl`` on the final database: 48 groups, 52
  flip-flops, every one ``sg13g2_sdfrbpq_1``;
* ``scripts/views_optimistic.tcl tests/cases/views_optimistic.txt`` (the
  recipe of ``make check-views-test``) on this run's views with a copy of
  its ``readback`` folder: 6 of 6 cases as expected.

