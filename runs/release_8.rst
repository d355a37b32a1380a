Release 2.0 (release-8)
=======================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run on a clean clone
of commit 4670a0a in ``/work``, beside the locked limits, with an empty home
directory and no other environment than the tools' path. It started at
12:54 and ended at 15:28 with exit 0 (153 minutes, beside run
release-7 at low priority for its first half). The layout is release 2.0's:
the release 2.0 source, the clock tree built from ``buf_4`` and ``buf_2``
(``runs/clock_tree_2_0.rst``), the SRAM clock window of 0.35 ns, and five
spare groups at the west and east ends.

Sign-off
--------

The sign-off command gave **SIGNOFF OPEN**: 29 checks passed, the goals
open on power alone, as ``tb/pending`` lists::

    PASS  drc          3 of 3 items passed, 3276 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 51.322 (at most 49.5) [open: ...]
    SIGNOFF OPEN dockage_wto (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

``signoff run signoff/dockage_wto.toml --release --out <folder>`` on the
same build afterwards (16 minutes)::

    PASS  drc          3 of 3 items passed, 952 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 51.322 (at most 49.5) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL dockage_wto (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

A release may leave nothing open, so the open power goal fails it.

======================================  ====================================  ========================
figure                                  release-8 (release 2.0)               base-2 (baseline)
======================================  ====================================  ========================
setup, slow, functional / shift         +0.620 ns / +2.432 ns                 +0.897 ns / +2.586 ns
hold, slow / fast                       +0.192 ns / +0.043 ns                 +0.205 ns / +0.068 ns
data slew at slow                       0 pins over; 0.573 ns at              0 pins over; 0.590 ns at
                                        ``u_param_hi`` ``A_ADDR[0]`` (0.595)  the same pin
fanout                                  0 pins over 8                         0 pins over 8
power over the workload frames          51.322 mW                             53.636 mW
static IR drop                          VDD 0.047%, VSS 0.030%                VDD 0.038%, VSS 0.028%
DRC, LVS, antennas                      0 (3 of 3), 13 of 13, 1 of 1          the same
equivalence, RTL, structure, crossings  6 of 6, 7 of 7, 7 of 7, 11 of 11      the same
bench, gate-level simulation            17 of 17, 24 of 24                    the same
coverage lines, branches                99.9%, 98.9%                          the same
mutants all, control                    29 of 30, 17 of 20                    the same
frame cycles                            2,048                                 2,048
placed cells, utilization               42,619, 52.21%                        41,838, 52.28%
======================================  ====================================  ========================

Own checks
----------

Every own check of ``make signoff`` passed:

==========================  =================================================================
check                       release-8
==========================  =================================================================
reset (``check-reset``)     30 samples, 0 unknown outputs
scan (``check-scan``)       10 chains, 4,834 flops (54 spare flops among them), all shift;
                            chains 0 to 7 hold 564 or 565, chain 8 (``hclk``) 262,
                            chain 9 (``aud_clk``) 57
skew (``check-clocks``)     core 0.486 ns slow over 4,524 sinks
                            (``u_decimator.center_slot[16]`` first at 4.111 ns,
                            ``spare_07_flop`` last at 4.596 ns), 0.189 ns fast;
                            clock slew 0.221 ns slow, 0.113 ns fast over 9,440 pins
clock trunks                993 trunk nets on Metal4 and Metal5 at double width, 0 segments
                            below Metal4; nearest other net 0.422 um
GDS, utilization, decap     no TopMetal2 or TopVia2; 52.21%; 74,592 cells, 2,575.3 pF
views                       read back; 5,798 arcs of 12 models within 5 ps of flat timing
unit bench, faults          106 checks; the three faults caught
SRAM access power           35.402 mW for the eight macros (sign-off 24.259 mW)
==========================  =================================================================

The SRAM clocks are no longer the earliest core sinks: the window of 0.35 ns
put them inside the registers' own spread, and the skew is the registers'.
It fell from base-2's 0.557 ns to 0.486 ns, 114 ps inside the limit.

``make check-floorplan`` and ``make check-floorplan-spare-test`` ran after
the run on this build's placement database::

    ok   49 spare groups complete, gates tied with open outputs, 54 flops on own state, clock, reset and chain
    ok   913 registers of u_ahb, the read return of u_config and u_outbuf within 160.0 um of a spare flop of their domain
         u_ahb: farthest u_ahb.entry\[3\].value\[30\] at 128.6 um
         u_config: farthest u_config.engine_rdata\[3\] at 142.0 um
         u_outbuf: farthest u_outbuf.release_toggle\[1\] at 148.6 um
    check-floorplan-spare-test: far_register refused: FAIL register u_outbuf.aud_valid_reg of aud_clk at (66.6, 1003.6) is 3266.0 um from the nearest spare flop of aud_clk, over 160 um
    check-floorplan-spare-test: wrong_clock refused: FAIL spare flop spare_44_flop_hclk is clocked from core_clk, not hclk

That database was not the one the run wrote. A ``make route-image`` started
from the main checkout with ``BUILD_DIR`` on this build saw other input
paths in the stage stamps and rebuilt the scan, grid and placement stages
in the build's folder before it was stopped (the clock-tree stage had not
ended). The rebuilt placement is byte for byte the one of run release-7,
whose placement inputs are the same, so the checks read the placement of
the release. The route, ECO and final databases, the GDS and every
sign-off output are the run's own (their dates precede the rebuild). The
layout picture was then drawn by ``flow/layout_image.tcl`` directly.

Power by class and item
-----------------------

``make power-export`` on this run's sign-off folder and ``make
power-compare`` against base-2's export (``scripts/power_compare.py``)
split the sign-off power of both layouts under the power check's own setup.
The export reproduced every one of the 210,678 instances of the check's
table to 51.3219 mW. By class:

=====================  =========  ============  =========  ======
class                  base-2 mW  release-8 mW  change mW  change
=====================  =========  ============  =========  ======
SRAMs                      24.26         24.26      +0.00   +0.0%
registers                  11.29         11.27      -0.01   -0.1%
registers, clock pins       6.21          6.20      -0.01   -0.1%
clock buffers               9.08          6.63      -2.44  -26.9%
clock gates                 0.30          0.28      -0.02   -6.7%
data buffers                3.44          3.45      +0.01   +0.4%
hold cells                  0.47          0.63      +0.16  +33.4%
other logic                 4.75          4.74      -0.01   -0.2%
physical cells              0.06          0.06      +0.00   -0.6%
total                      53.64         51.32      -2.31   -4.3%
=====================  =========  ============  =========  ======

The clock tree by role:

=================================  ==========================================  =========  =========================================  ============  =========
clock tree                         base-2 cells by size                        base-2 mW  release-8 cells by size                    release-8 mW  change mW
=================================  ==========================================  =========  =========================================  ============  =========
roots and branches                 376 buf_8, 3 buf_4, 28 buf_2                     2.79  1 buf_16, 1 buf_8, 474 buf_4                       2.18      -0.61
leaves                             5 buf_16, 857 buf_8, 91 buf_2                    3.94  2 buf_16, 10 buf_8, 912 buf_4                      2.81      -1.14
delay buffers of the tree builder  129 buf_8                                        1.28  106 buf_4                                          0.66      -0.62
balancing cells                    367 buf_4                                        0.87  647 buf_2                                          0.78      -0.09
SRAM clock buffers                 8 buf_8                                          0.10  8 buf_8                                            0.11      +0.00
fanout splits                      8 buf_8                                          0.05  8 buf_8                                            0.04      -0.01
long-wire repeaters                1 buf_16                                         0.04  2 buf_16                                           0.07      +0.03
all                                6 buf_16, 1378 buf_8, 370 buf_4, 119 buf_2       9.08  5 buf_16, 27 buf_8, 1492 buf_4, 647 buf_2          6.63      -2.44
=================================  ==========================================  =========  =========================================  ============  =========

The other items:

==================  ============  =========  ===============  ============  =========
item                base-2 cells  base-2 mW  release-8 cells  release-8 mW  change mW
==================  ============  =========  ===============  ============  =========
clock gates                  125       0.30              125          0.28      -0.02
hold cells                  1823       0.47             2232          0.63      +0.16
spare cells                  396       0.19              446          0.22      +0.03
physical cells            172243       0.06           172680          0.06      +0.00
u_delay.u_macro                1       1.97                1          1.97      +0.00
u_param_hi.u_macro             1       4.38                1          4.38      +0.00
u_param_lo.u_macro             1       4.38                1          4.38      +0.00
u_phase.u_macro                1       5.33                1          5.33      +0.00
u_table_e0.u_macro             1       2.05                1          2.05      +0.00
u_table_e1.u_macro             1       2.05                1          2.05      +0.00
u_table_o0.u_macro             1       2.05                1          2.05      +0.00
u_table_o1.u_macro             1       2.05                1          2.05      +0.00
==================  ============  =========  ===============  ============  =========

Data buffers, other logic and registers by unit changed by 0.02 mW at most
in any unit. The clock tree took 2.44 mW off, 1.14 mW of it at the leaves,
0.62 mW at the builder's delay buffers and 0.61 mW at the branches, and
its 647 ``buf_2`` balancing cells spend 0.09 mW less than base-2's 367
``buf_4``. The hold repair put in 409 more hold cells than in base-2, for
0.16 mW. The clock gates (125), registers, SRAMs and logic are those of
base-2. The net change is -2.31 mW, and release 2.0 is 1.82 mW over the
goal of 49.5 mW.

Against the budget
~~~~~~~~~~~~~~~~~~

===================================  ===================  ===============
item                                 restated budget mW   release-8 mW
===================================  ===================  ===============
leaves and balancing cells           1.49 (a swap)        1.23
delay cells of the tree builder      0.78 (a swap)        0.62
branches as ``buf_4``                0.85 (a swap)        0.61
hold cells                           budgeted at zero     -0.16
gate cloning                         0.009                not made
new register enables                 0.09                 not made
macro addresses held while idle      0.04                 not made
total                                3.26                 2.31
===================================  ===================  ===============

The rebuilt tree took 2.46 mW where the swaps had priced 3.12 mW, since it
needs more balancing cells and keeps 17 trunk drivers strong, and the hold
cells gave back 0.16 mW. Cloning (0.009 mW within the slew limit), the
seven register groups whose enables show 0.09 mW of net gain, and the held
macro addresses (0.04 mW, before the holding registers' own cost) were
not made: together they are under 0.15 mW and no longer change the verdict,
while each new gate moves clock arrivals in a tree whose skew is the
binding limit.

SRAM power by access
~~~~~~~~~~~~~~~~~~~

``make sram-power`` within the run gave the same counts and figures as on
base-2 and release 1.2::

    total               8 macros                          35.402     24.021          24.259       1.46

With the access figure release 2.0 draws about 62.5 mW over the frames
(51.32 + 11.14 mW). The goal stays on the sign-off figure, and the check's
weighting is listed in ``tb/pending`` (``own:power:sram_access``).

Carried trial (release-7)
-------------------------

Run release-7 was the same ``make signoff`` on a clean clone of commit
c327aac, which differs from 4670a0a in the SRAM clock window alone (0.45 ns).
It read 0.648 ns of skew at global route (``runs/clock_tree_2_0.rst``) and
went on as the carried trial of tree-22-1 with the end spares, at low
priority once release-8 had started. It ended with **SIGNOFF OPEN**, 29
passed, the goals open on power alone at 51.281 mW, and every own check
passing. Its core skew at sign-off was 0.565 ns slow (``u_table_o1`` macro
first at 4.050 ns) and 0.221 ns fast, with clock slew 0.221 ns and 0.113 ns,
so the drift from global route to sign-off took 83 ps off. Release-8's
window gave 0.486 ns at slow.

Base of the next metal change
-----------------------------

``scripts/gds_digest.py`` wrote the per-layer digest of this run's GDS from
the clone, so that it names commit 4670a0a, the tool versions and the
flow's eight threads (``signoff/base_2_0.digest``, 34 layers). The
metal-change rules of ``flow/eco.mk`` now default to it. From the main
checkout at commit 03b50b6, with ``FINAL_GDS`` on this run's GDS and a
scratch ``ECO_BUILD``::

    $ make eco-base-check
    note: flow was '4670a0a', now '03b50b6-dirty'
    gds_digest: PASS 34 layers equal to signoff/base_2_0.digest
    $ make eco-base-check-test mask-report-test
    gds_digest: PASS 34 layers equal to .../tests/base.digest
    eco-base-check-test: a shape added on Metal2 was found
    eco-base-check-test: a shape added on Activ was found
    eco-base-check-test: PASS
    mask_report: PASS 0 layers differ, and only Metal1 to Metal5 and Via1 to Via4 may
    mask-report-test: equal files pass
    mask_report: FAIL 5 frozen layers differ: Activ.drawing, GatPoly.drawing, Cont.drawing, pSD.drawing, NWell.drawing
    mask-report-test: a moved cell fails the report
    mask-report-test: PASS

The layer-limited routing of a change (``make eco-layout``) was not run,
since no change exists yet; its rule stops when no edits are given.

Not run
-------

The trials' clock-power estimates, the restated budget and the power
comparison are not part of ``make signoff``; they ran on this build's
outputs afterwards (``make power-export power-compare``). The pending text
that both sign-off runs printed was the source step's (the clone's
``tb/pending``); the head's rows carry release-8's figures and change no
verdict. The timing models were compared with flat timing at the sign-off
drivers' edges only; the doubled-edge comparison of run r10 was not
repeated on this layout. The abstract's test-chip routing
(``make check-abstract``) was not run on this layout.
