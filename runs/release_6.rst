Release 1.2 sign-off (release-6)
================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run on a fresh clone
of commit 577c1ad in ``/work``, beside the locked limits, with an empty
home directory. It rebuilt release 1.1 (netlist, every layout stage, fill
and GDS), compared the GDS with ``signoff/base_1_1.digest``, applied the
patches in ``eco/`` to the copy in ``build/eco/src``, synthesized the
patched RTL, ran the change on the rebuilt database, built the views of
both layouts, and ran the sign-off command, the project's own checks and
the read-back of the views for both releases side by side.
It started at 23:57 and ended at 02:36, 159 minutes beside other runs, of
which the DRC deck took 68 minutes on the release 1.1 layout and 71 on the
change's. One step did not run as written (see *Sign-off*).

The base
--------

The digest in ``signoff/base_1_1.digest`` was written by
``scripts/gds_digest.py`` from the GDS of run base-1: ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of 66d1667 (release 1.1)
beside the locked limits, with an empty home, 135 minutes beside other runs.
Release-5's build was no longer on the machine. Base-1 left
``runs/signoff.csv`` unchanged, so its 16 recorded figures equal release-5's,
and gave SIGNOFF OPEN (28 passed, the goals open on power at 53.95 mW) with
every own check passing. The digest holds one hash per layer of the flat,
merged geometry (each SRAM master hashed through its own hierarchy), with
the versions of Yosys, OpenROAD and KLayout that built it.
In release-6 the rebuilt GDS equalled the digest::

    gds_digest: 34 layers of build/final/dockage_wto.gds in build/eco/base.digest.new
    note: flow was '66d1667', now '577c1ad'
    gds_digest: PASS 34 layers equal to signoff/base_1_1.digest

``make eco-base-check-test`` makes two copies of the base GDS with one shape
added, on Metal2 and on Activ, and passes only when the comparison fails on
each. On release-6's build, after the run::

    gds_digest: FAIL 1 differences between build/eco/tests/base.digest and build/eco/tests/added_Metal2.gds.digest
    eco-base-check-test: a shape added on Metal2 was found
    gds_digest: FAIL 1 differences between build/eco/tests/base.digest and build/eco/tests/added_Activ.gds.digest
    eco-base-check-test: a shape added on Activ was found
    eco-base-check-test: PASS

The change
----------

The ECO stage (``flow/eco_change.tcl`` with the edits in
``flow/eco_edits.tcl``) finds every object from named registers and ports
and checks each cell's master before it changes a connection. It writes the
plan of every changed net on the release 1.1 database before routing
(``net_plan.rpt``: driver, loads, half perimeter of the pins), routes only
those nets while every other net is held as special wiring with its pins
disconnected, and writes the routed lengths and the slowest transition at a
load on the extracted slow parasitics (``net_routed.rpt``).

The changed nets of release-6, with the half perimeter of their pins on
the release 1.1 database as planned and their routed length and slowest
transition at slow (from ``build/eco/final/net_plan.rpt`` and
``net_routed.rpt``). Nets named ``eco_*`` are new; the rest gained or lost a
load, or moved a load to another net.

======================  =============================  =====  =========  ===========  =========
net                     driver                         loads  pins (um)  routed (um)  slew (ns)
======================  =============================  =====  =========  ===========  =========
``_00286_``             ``_39580_`` o21ai_1            1      168.4      167.6        0.448
``_00364_``             ``_42280_`` a21oi_1            1      167.8      167.4        0.282
``_00375_``             ``_42289_`` o21ai_1            1      122.0      129.4        0.359
``_16101_``             ``_39577_`` nor2_1             3      210.5      213.5        0.565
``_16102_``             ``_39578_`` nand2_1            3      184.0      192.5        0.494
``_16277_``             ``_39762_`` nor2_1             3      91.3       93.3         0.318
``_17385_``             ``_41374_`` nand2b_1           1      230.1      232.6        0.430
``_19538_``             ``_21620_`` nor2_1             6      128.2      136.6        0.480
``eco_address_2``       ``place14829`` buf_1           1      596.8      596.4        0.509
``eco_control_read_n``  ``spare_08_nand`` nand2_1      1      22.7       22.7         0.185
``eco_ded_stop``        ``spare_10_buf`` buf_1         1      180.9      189.5        0.250
``eco_ded_stop_next``   ``spare_10_mux`` mux2_1        1      10.5       8.5          0.065
``eco_double_error``    ``spare_10_inv0`` inv_1        1      2.9        4.2          0.082
``eco_hrdata0``         ``spare_01_mux`` mux2_1        1      521.7      531.4        0.391
``eco_hrdata0_old``     ``place14854`` buf_1           1      543.9      546.2        0.387
``eco_hrdata1``         ``spare_01_nand`` nand2_1      1      529.2      529.2        0.635
``eco_hrdata1_old``     ``place14843`` buf_1           1      584.5      583.0        0.418
``eco_hrdata1_old_n``   ``spare_01_inv0`` inv_1        1      2.9        3.6          0.094
``eco_id_select``       ``spare_01_nor`` nor2_1        2      5.3        8.2          0.219
``eco_id_select_n``     ``spare_01_inv1`` inv_1        1      1.4        1.2          0.061
``eco_read_return``     ``place14832`` buf_1           1      594.9      593.3        0.475
``eco_read_term``       ``spare_08_mux`` mux2_1        1      203.7      199.8        0.219
``eco_stop_next``       ``spare_09_mux`` mux2_1        1      163.0      171.7        0.171
``eco_stop_request_n``  ``spare_10_nand`` nand2_1      1      356.1      356.7        0.588
``net14829``            ``u_ahb.hrdata[3]`` sdfrbpq_1  2      161.5      185.4        0.200
``net14832``            ``u_ahb.hrdata[2]`` sdfrbpq_1  2      122.4      140.3        0.166
``net14843``            ``u_ahb.hrdata[1]`` sdfrbpq_1  2      123.4      140.0        0.198
``net14854``            ``u_ahb.hrdata[0]`` sdfrbpq_1  2      117.7      140.4        0.169
``net17545``            ``place17545`` buf_1           7      67.3       75.9         0.282
``net19954``            ``place19954`` buf_4           7      502.3      609.1        0.219
``net21168``            ``input21168`` buf_1           3      103.4      112.7        0.148
``spare_01_one``        ``spare_01_high`` tiehi        1      20.6       19.4         0.000
``spare_01_zero``       ``spare_01_low`` tielo         2      25.4       26.2         0.000
``spare_08_one``        ``spare_08_high`` tiehi        1      16.8       12.3         0.000
``spare_08_zero``       ``spare_08_low`` tielo         6      56.7       64.5         0.003
``spare_09_one``        ``spare_09_high`` tiehi        4      29.3       36.2         0.000
``spare_09_zero``       ``spare_09_low`` tielo         5      30.2       37.6         0.000
``spare_10_one``        ``spare_10_high`` tiehi        0      0.0        0.0          0.000
``spare_10_state``      ``spare_10_flop`` sdfrbpq_1    4      23.4       43.8         0.151
``spare_10_zero``       ``spare_10_low`` tielo         3      32.6       33.5         0.000
======================  =============================  =====  =========  ===========  =========

``CTRL.DED_STOP`` lies in spare groups 08, 09 and 10, which sit 130 to 160 um
from the configuration registers: the DED_STOP register is spare_10's scan
flop (its ``SCD``, ``SCE`` and ``Q`` to the next flop kept, ``RESET_B`` on
a branch of the core's synchronized reset, seven loads with it), loaded through
spare_10's mux on a CTRL write; spare_10's inverter and NAND2 form the stop
request from the NOR2 of the two ``ded_inc`` registers; spare_09's mux
forces STOP's next state to 1 on that request; spare_08's NAND2 and mux
clear the first term of the read path's and2 while CTRL is read with
DED_STOP set, which puts DED_STOP on bit 1 of the read.

The ID correction could not be placed near its registers. The AHB slave's
read logic lies at x = 100 to 125 um, and the nearest groups (spare_00 and
spare_01) lie 400 to 440 um east. The correction needs four inputs there:
the old next states of hrdata[0] and hrdata[1], the read return and
haddr[2]. Every cell that carries them is X1 (an a21oi, an o21ai, a NOR2
and an input buffer), so none may take a long branch. Each of hrdata[3:0]
left its register through a ``buf_1`` repeater on the way to the pin's own
output buffer. The registers now drive their output buffers directly (100
to 160 um, with the next scan input), and the four freed repeaters carry
the inputs to spare_01 over 545 to 597 um. spare_01's NOR2 forms the ID
select, its mux forces bit 0 to 0 and its inverters and NAND2 force bit 1
to 1, and the mux and NAND2 drive the two registers' ``D`` back over 530 um.

Trials
------

*Routing all changed nets on Metal2 to Metal5* (on release 1.1's routed
database): the router converged to 0 violations, but three long legs into
spare inputs broke the antenna rule on Metal3 (cumulative area ratio 425
against 200). ``repair_antennas -jumper_only`` found them three times and
changed nothing. With Metal4 as the lowest routing layer for all 38 nets,
the via stacks at the groups' pins left 100 violations after five rounds,
and the run was stopped. The flow therefore routes every changed net first,
then routes again, in a second session, only the nets that break an antenna
rule, with Metal2 and Metal3 closed to the global router. The first attempt
at that second session kept the nets' old guides, since destroying a wire
does not make the global router route it again; the guides are now cleared
and only those nets are globally routed.

*eco-1* (on base-1): the ID correction freed the output buffers of
hrdata[1:0] instead of the repeaters, and the registers drove their pins.
The router and the antenna check found nothing, and sign-off passed frozen,
structure, crossings, slack and corners, but failed electrical::

    FAIL  electrical   18 of 19 items passed, 403 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: hrdata[0], hrdata[1]

So the pins keep their output buffers, and the repeaters behind them were
freed instead.

*eco-2* (on base-1, the flow of this run at 6 threads): the router and the
antenna check found nothing (two nets routed again on Metal4 and Metal5).
The sign-off command, run outside ``/work`` (so the lock was not compared)
and before any record existed, passed 30 checks, among them frozen 12 of
12, equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24, bench 17 of 17,
electrical 19 of 19, DRC 3 of 3, LVS 13 of 13, faults 1 of 1 and goals
6 of 6, and stopped only on the missing record row. The project's own
checks on that layout passed but the four-state reset simulation, which
expected the release 1.1 ``ID``; it now takes the expected value as a
define, set to 0x5754_4F02 for the change (commit 577c1ad), and fails on the
release 1.1 RTL with that value.

Sign-off
--------

The release 1.2 configuration (``signoff/dockage_wto_eco.toml``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  frozen       12 of 12 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 426 s
    PASS  electrical   19 of 19 items passed, 271 s
    PASS  slack        39 of 39 items passed, 276 s
    PASS  clocks       22 of 22 items passed, 671 s
    PASS  bench        17 of 17 items passed, 973 s
    PASS  coverage     3 of 3 items passed, 1005 s
    PASS  gatesim      24 of 24 items passed, 1075 s
    PASS  power        5 of 5 items passed, 1084 s
    PASS  rtl          7 of 7 items passed, 1270 s
    PASS  ir           2 of 2 items passed, 1315 s
    PASS  mutants      2 of 2 items passed, 1365 s
    PASS  lvs          13 of 13 items passed, 1507 s
    PASS  drc          3 of 3 items passed, 4232 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 7 s
    SIGNOFF PASS dockage_wto_eco: 31 passed; not applicable: rebuilt, levels, record

(Lines of the other passing checks are left out: size, structure,
crossings, placement, macros, grid, routing, antenna, corners, parasitics,
sdc, constrained and exceptions.) The frozen check found 0 changes in base
layers, placement, pins, pin order, outline, ports and clock tree, and on
Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2, with 0 cells added,
removed, resized or moved and 44 nets rerouted. The goals hold those four
counts at 0 beside the locked frame interval and die area.

The release 1.1 configuration on the same build::

    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 53.95 (at most 49.5) [open: ...]
    SIGNOFF OPEN dockage_wto (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` of 577c1ad ran the two releases as two concurrent makes.
Both weighed the synthesis stamp at once, and one removed the other's
temporary file::

    rm: cannot remove 'build/synth/inputs.hash.new': No such file or directory
    make[2]: *** [Makefile:31: build/synth/inputs.hash] Error 1
    make[2]: Target 'eco-views' not remade because of errors.

So the release 1.2 branch skipped its sign-off command and went on with its
own checks, which built the views through their own targets and passed;
``make signoff`` exited 2. The release 1.2 sign-off command was run by hand
on the same build at 01:26 (``signoff run signoff/dockage_wto_eco.toml -j 8
--record``, empty home), beside the release 1.1 command, and wrote its rows
of ``runs/signoff.csv``; its verdict is the one above. Commit 705a44a fixes
the target: everything is built first, only the two sign-off commands run
side by side, and the stamps name their temporary files by process number.
A whole ``make signoff`` of that commit has not been run.

``signoff run --release -j 8`` on the same build, each configuration with
its own ``--out``, after the run::

    PASS  drc          3 of 3 items passed, 1502 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dockage_wto_eco: 32 passed; not applicable: rebuilt, levels

    FAIL  goals        2 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL dockage_wto (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The release 1.1 verdict fails rather than reads open because a release may
leave nothing open, and its power goal is open.

Own checks
----------

On the change's layout (``make eco-checks`` and the rest of the branch)::

    BENCH PASS                          (make eco-unit, 63 checks)
    spare_use: 13 cells used in 4 groups, 40 groups left whole, of 44 groups
    mask_report: PASS 9 layers differ, and only Metal1 to Metal5 and Via1 to Via4 may
    reset_xcheck: PASS no unknown output after reset, 30 samples
    scan_shift_sim: PASS all chains shift, 4823 flops
    core_clk late latency over 4518 sinks: 3.281 ns ... 3.808 ns, skew 0.527 ns   (slow; fast 0.218 ns)
    clock slew: 8894 pins, worst 0.223 ns                                          (slow; fast 0.123 ns)
    clock_layers: PASS every trunk net on Metal4 and Metal5 at double width
    smallest spacing outside pin access: 0.422 um on Metal4 ... to VSS (special)
    clock_spacing: PASS every trunk shape on Metal4 and Metal5 at least twice the minimum spacing from other nets
    TM2.bR: 0 markers
    gds_checks: PASS
    utilization: PASS on the frozen outline, at most 52.5 %  (52.29 %)
    decap 75191 cells, 2594.7 pF
    views_compare: PASS 5798 arcs of 12 models within 0.005 ns of flat timing
    views_latency: PASS build/eco/final/dockage_wto.odb

The same checks on the release 1.1 layout passed with the same figures.
The change moved the clock-to-output of ``hrdata[3:0]`` earlier (latest at
slow 0.11 to 0.17 ns earlier, earliest at fast 0.03 to 0.05 ns earlier),
since their registers now drive their output buffers directly.

Masks
-----

``make mask-report`` (``build/eco/mask_report.txt``)::

    base   build/final/dockage_wto.gds
    change build/eco/final/dockage_wto.gds

    Layers that differ

    layer                gds         changed um2   pieces may change
    Metal1.drawing       8/0               0.091        7 yes
    Metal2.drawing       10/0            357.918      184 yes
    Via1.drawing         19/0              1.101       32 yes
    Via2.drawing         29/0              7.725      214 yes
    Metal3.drawing       30/0            772.463      118 yes
    Via3.drawing         49/0              1.552       43 yes
    Metal4.drawing       50/0            196.627       24 yes
    Via4.drawing         66/0              0.217        6 yes
    Metal5.drawing       67/0            308.718        3 yes

    Layers without difference

    layer                gds      may change
    Activ.drawing        1/0      no
    GatPoly.drawing      5/0      no
    Cont.drawing         6/0      no
    Metal1.pin           8/2      yes
    Metal1.text          8/25     yes
    Metal1.res           8/29     yes
    Metal2.pin           10/2     yes
    Metal2.text          10/25    yes
    Metal2.res           10/29    yes
    pSD.drawing          14/0     no
    DigiBnd.drawing      16/0     no
    SRAM.drawing         25/0     no
    Metal3.pin           30/2     yes
    Metal3.text          30/25    yes
    Metal3.res           30/29    yes
    NWell.drawing        31/0     no
    Metal4.pin           50/2     yes
    Metal4.text          50/25    yes
    TEXT.drawing         63/0     no
    Recog.diode          99/31    no
    TopVia1.drawing      125/0    no
    TopMetal1.drawing    126/0    no
    TopMetal1.pin        126/2    no
    TopMetal1.text       126/25   no
    prBoundary.boundary  189/4    no

    mask_report: PASS 9 layers differ, and only Metal1 to Metal5 and Via1 to Via4 may

``make mask-report-test`` passes the base against an equal copy and fails
it against a copy with one ``sg13g2_nand2_1`` moved by 5 um; on
release-6's build, after the run::

    mask_report: FAIL 5 frozen layers differ: Activ.drawing, GatPoly.drawing, Cont.drawing, pSD.drawing, NWell.drawing
    mask-report-test: a moved cell fails the report
    mask-report-test: PASS

Power and IR drop
-----------------

======================  ===========  ===========
figure                  release 1.1  release 1.2
======================  ===========  ===========
power (mW)              53.950       53.952
SRAMs (mW)              24.260       24.260
clock network (mW)      9.731        9.732
registers (mW)          11.253       11.253
combinational (mW)      8.706        8.706
static drop VDD         0.028%       0.028%
static drop VSS         0.030%       0.030%
======================  ===========  ===========

The bench patch
---------------

``eco/tb.patch`` changes these expectations of the release 1.1 bench, and
adds the ``ded_stop`` test (206 lines) after the ``windows`` test in the
same run::

    diff -ruN a/design.json b/design.json
    --- a/design.json
    +++ b/design.json
    @@ -64,7 +64,7 @@
         ],
         "inc": [],
         "data": [
    -      "tests/cases/*.hex"
    +      "build/eco/cases/*.hex"
         ],
         "seconds": 40,
         "plusargs": [
    @@ -79,7 +79,7 @@
           "+test=reset_aud +seed=4",
           "+test=reset_sweep +seed=5",
           "+test=idle_config +seed=6",
    -      "+test=windows +seed=7"
    +      "+test=windows +seed=7 +then=ded_stop"
         ]
       },
       "spec": "doc/specification.rst",
    diff -ruN a/tb/wto_tb.sv b/tb/wto_tb.sv
    --- a/tb/wto_tb.sv
    +++ b/tb/wto_tb.sv
    @@ -24,7 +24,7 @@
       localparam logic [15:0] PARAM_RAW = 16'h4000;
       localparam logic [15:0] TABLE_RAW = 16'h8000;
     
    -  localparam logic [31:0] ID_VALUE = 32'h5754_4F01;
    +  localparam logic [31:0] ID_VALUE = 32'h5754_4F02;
     
       localparam int OKAY = 0;
       localparam int ERROR = 1;
    @@ -620,8 +620,8 @@
         for (int i = 0; i < CASE_WORDS; i++) begin
           case_words[i] = {4'hF, 60'h0};
         end
    -    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    -    if (case_words[0][63:60] != 4'h6) stop($sformatf("tests/cases/%s.hex is missing or does not begin with its bus count",
    +    $readmemh({"build/eco/cases/", name, ".hex"}, case_words);
    +    if (case_words[0][63:60] != 4'h6) stop($sformatf("build/eco/cases/%s.hex is missing or does not begin with its bus count",
                                                          name));
       endtask
     
    @@ -767,8 +767,15 @@
           "reset_sweep": test_reset_sweep();
           "idle_config": test_idle_config();
           "windows": test_windows();
    +      "ded_stop": test_ded_stop();
           default: fail($sformatf("unknown test %s", test));
         endcase
    +    if ($value$plusargs("then=%s", test)) begin
    +      case (test)
    +        "ded_stop": test_ded_stop();
    +        default: fail($sformatf("unknown test %s", test));
    +      endcase
    +    end
         finish_run();
       end
     
    diff -ruN a/tb/wto_tb_tests.svh b/tb/wto_tb_tests.svh
    --- a/tb/wto_tb_tests.svh
    +++ b/tb/wto_tb_tests.svh
    @@ -911,7 +911,7 @@
         logic decimator_active;
         logic commit_waiting;
         write_ok(CTRL, 32'hFFFF_FFFF);
    -    expect_read(CTRL, 1, 32'hFFFF_FFFF, "CTRL");
    +    expect_read(CTRL, 3, 32'hFFFF_FFFF, "CTRL");
         restart_stream();
         paced(1, "stopped");
         check_zero_answer(0, "stopped");
    @@ -1085,7 +1085,7 @@
     
         // read-write registers
         write_ok(CTRL, 32'hFFFF_FFFF);
    -    expect_read(CTRL, 1, 32'hFFFF_FFFF, "CTRL");
    +    expect_read(CTRL, 3, 32'hFFFF_FFFF, "CTRL");
         write_ok(CTRL, 0);
         expect_read(CTRL, 0, 32'hFFFF_FFFF, "CTRL");
         write_ok(TABLE_VALID, 32'h3);
