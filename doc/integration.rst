Dockage-WTO integration notes
=============================

Dockage-WTO is delivered as one hardened block, ``dockage_wto``, for the
SoC top on IHP SG13G2. The chip places it as a hard macro between the audio
DSP and the vehicle-network controller, feeds its supplies on TopMetal1 and
connects its signals on Metal3 at the two short edges. The ports and
registers are described in *Dockage-WTO interface* and the behaviour in
*Dockage-WTO specification*.

Release 2.0's layout is that of run release-9, which carries the ``STATUS``
mend; the sign-off command passed every check on it but the power goal
(see *Known limits*). The tables and figures of release 2.0 in these notes
are from run release-9. Tables that a script wrote name the script.

Release 2.0
-----------

Release 2.0 is revision 0x03 of the block: ``ID`` reads 0x5754_4F03, and
its RTL carries release 1.2's function (``CTRL.DED_STOP``). The one change
visible to software is in ``STATUS``: releases 1.0 to 1.2 read
``FRAME_ACTIVE`` and ``DECIMATOR_ACTIVE`` 0 together for two core cycles
at the end of every frame, before the decimator takes the frame's last
dump, so on them a poll that sees both 0 with ``STOP`` set must find
both 0 again in a reading at least two core cycles later before it uses
``DELAY``. It is a new mask set on all layers, so every
view must be taken again from this release. The outline, pins, supplies,
clocks, modes and timing budgets at the ports are those of release 1.1.
For the chip three things change:

* The clock trees are built from weaker cells. At slow, the mean insertion
  delay of ``core_clk`` grew by 0.37 ns, that of ``hclk`` by 0.17 ns and
  that of ``aud_clk`` by 0.10 ns (see *Clocks*). The port budgets follow
  the new trees, and the timing models and SDC views carry them.
* The power over the workload's frames fell from 53.95 mW to 51.03 mW at
  sign-off.
* Spare groups were added at the west and east ends, each with a spare
  flip-flop of ``hclk`` or ``aud_clk`` as well as one of ``core_clk``:
  four groups, two west and two east, placed until every register of the
  AHB slave, the configuration read return and the output buffer is within
  150 um of a flop of its domain (see *Spare cells*). The scan chains hold
  4,832 flip-flops.

SRAM power for the chip's budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's power figure is the sign-off command's, which weighs each SRAM
clock edge by the product of the probabilities of ``MEN``, ``REN`` and
``WEN`` as if they were independent. The wrappers drive all three from one
enable, so the command counts the square of the access rate where the
macros spend energy at the rate itself. The project's own count
(``make sram-power``, ``scripts/sram_power.py``) takes every access of
every macro port from the workload run over the same window and weighs it
by the typical Liberty energy of its kind. Release 2.0 (run release-9),
its baseline (run base-2) and release 1.2 (run release-6) give the same
figures:

========================  ===========  =========  ===========  ==========
macro                     access rate  own (mW)   sign-off     difference
                                                  (mW)
========================  ===========  =========  ===========  ==========
``u_table_e0`` to ``o1``  0.469 read   4.30 each  2.05 each    -52%
``u_param_lo``, ``hi``    0.938 read   4.65 each  4.38 each    -6%
``u_phase``               0.938 read,  5.58       5.33         -4%
                          0.938 write
``u_delay``               0.506 read,  3.30       1.97         -40%
                          0.145 write
all eight                              35.40      24.26        -11.14 mW
========================  ===========  =========  ===========  ==========

The chip's power budget must therefore use the sum of the block's sign-off
figure and the difference, about 62.2 mW for release 2.0 over the workload
frames (51.03 mW + 11.14 mW) at the typical corner, and about 65.1 mW for
release 1.2 (53.95 mW + 11.14 mW). The IR-drop figures
below were computed by the sign-off command at its own power and are low by
the same share of the SRAM current. The power goal of the block stays on
the sign-off figure, which is the measure of every earlier release.

Release 1.2
-----------

Release 1.2 is revision 0x02 of the block: ``ID`` reads 0x5754_4F02, and
``CTRL.DED_STOP`` lets a double error in a table word read set
``CTRL.STOP`` (*Dockage-WTO interface*, *CTRL*). It is made on the metal
layers of release 1.1 alone. A chip built on the release 1.1 base layers
takes it with new masks for the layers below, and with every other mask
unchanged:

======  =========  ==================  ======
mask    GDS layer  changed area (um2)  pieces
======  =========  ==================  ======
Metal1  8/0        0.091               7
Metal2  10/0       357.918             184
Via1    19/0       1.101               32
Via2    29/0       7.725               214
Metal3  30/0       772.463             118
Via3    49/0       1.552               43
Metal4  50/0       196.627             24
Via4    66/0       0.217               6
Metal5  67/0       308.718             3
======  =========  ==================  ======

Every layer below Metal1 (Activ, GatPoly, Cont, the implants, NWell),
TopVia1 and TopMetal1 is unchanged, as ``make mask-report`` found by an
exclusive-or of the two GDS files layer by layer in run release-6. The
outline, pins, ports, supplies, clock tree, modes and constraints are those
of release 1.1, and every cell keeps its master, place and orientation.

The change uses 13 spare cells in four groups (``make eco-spares`` at
commit b61923f, run release-6):

=====  =====================================  =================================================
group  cells used                             function
=====  =====================================  =================================================
01     NOR2, both inverters, NAND2, MUX2      ID select; ``hrdata[0]`` forced to 0 and
                                              ``hrdata[1]`` to 1 while the ID is read
08     NAND2, MUX2                            ``DED_STOP`` on bit 1 of a ``CTRL`` read
09     MUX2                                   ``STOP`` set by the stop request
10     flip-flop, MUX2, one inverter, NAND2,  the ``DED_STOP`` register, loaded on a ``CTRL``
       buffer                                 write, and the stop request
=====  =====================================  =================================================

The other 40 groups are left whole, and in the four used groups the
remaining cells stay on their ties: group 01's buffer and flip-flop, group
08's inverters, NOR2, buffer and flip-flop, group 09's inverters, NAND2,
NOR2, buffer and flip-flop, and group 10's second inverter and NOR2. The
``DED_STOP`` register is ``spare_10_flop``, a ``core_clk`` scan flip-flop
that keeps its place in chain 6 (494 of 564), with its reset from the
core's synchronized reset.

One more change is seen at the pins only through timing. Each of
``hrdata[3:0]`` left its register through a repeater before its output
buffer. The registers now drive their output buffers directly, and the four
repeaters carry the inputs of the ID correction from the AHB slave to group
01, since no group lies within reach of the slave. The pins still leave
through their output buffers. At commit b61923f, ``make eco-views`` writes
the views of release 1.2 from its layout into ``build/eco/views``,
``make eco-check-views`` reads
them back, and ``make eco-integration-tables`` writes the tables of these
notes for it. Its figures beside release 1.1's, from run release-6:

==============================================  ===========  ===========
figure                                          release 1.1  release 1.2
==============================================  ===========  ===========
setup slack, slow, functional / shift (ns)      +1.026       +1.026
                                                +2.159       +2.158
hold slack, slow / fast (ns)                    +0.187       +0.187
                                                +0.075       +0.075
power over the workload's frames (mW)           53.950       53.952
static drop VDD / VSS                           0.028%       0.028%
                                                0.030%       0.030%
core clock skew, slow / fast (ns)               0.527        0.527
                                                0.218        0.218
latest ``hrdata[3:0]`` output at slow (ns)      1.64-1.73    1.53-1.56
earliest ``hrdata[3:0]`` output at fast (ns)    0.55-0.57    0.51-0.52
==============================================  ===========  ===========

The outputs are the flat clock-to-output of the functional mode from
``make check-views`` (``readback/flat_func_*.txt``; release 1.1 from run
base-1, which equals release-5). A chip that holds ``hrdata`` at its
receiver must allow for outputs up to 52 ps earlier at fast than release
1.1 gave.

Hand-off views
--------------

Every view is a make output of the block's repository, written from the
final database. None is committed.

=====================================  ==================  ===================================================
view                                   make target         file under ``build/``
=====================================  ==================  ===================================================
layout                                 ``make final``      ``final/dockage_wto.gds``
abstract                               ``make views``      ``views/dockage_wto.lef``
netlist                                ``make views``      ``views/dockage_wto.v``
timing models, early and late          ``make views``      ``views/dockage_wto_<mode>_<corner>_<side>.lib``
parasitics, slow and fast              ``make views``      ``views/dockage_wto_slow.spef``, ``_fast.spef``
constraints, functional mode           ``make views``      ``views/dockage_wto.sdc``
constraints, shift mode                ``make views``      ``views/dockage_wto_shift.sdc``
clock-trunk report                     ``make views``      ``views/clock_trunks.rpt``
=====================================  ==================  ===================================================

The constraints are written as the timer read them on the final layout. They
hold the clocks, the mode's case values, the derate, the uncertainties, the
port drivers and loads, and the port budgets measured from this layout's
clock arrival. The parasitics are extracted with the kit's rules and scaled
as the sign-off extraction scales them (capacitance 1.12 at slow and 0.88 at
fast). There are eight timing models, an early and a late one for each mode
and corner (see *Timing models*), and their supply pins are pg_pins. The
clock-trunk report is the whole output of the clock-layer check on the final
database. It is written even when it lists failures (see *Known limits*).

``make check-views`` reads every view back as the chip would (see *Reading
the views back*). ``make integration-tables`` writes the pin, supply and
clock tables of these notes from the final database.

Placement
---------

The block is 4181.94 by 1045.485 um, exactly 4:1, with its origin at the
south-west corner. The LEF size and the die of the final layout agree. The
long edges abut the audio DSP to the north and the vehicle-network
controller to the south and carry no signal pin. Of the 149 signal pins, 117
are on the west edge and 32 on the east edge. Every one is a 0.30 by 1.00 um
Metal3 shape at the edge, on a 2.52 um pitch, centred on the logic channel
between the SRAM rows.

The table below was written by ``scripts/views_pins.tcl`` from the final
database of release-9. Positions are pin centres, measured along the edge
from the south-west corner.

====  ==================  =========  ======  =====  =========  =======  ===========
edge  pins                direction  layer   count  from (um)  to (um)  shape (um)
====  ==================  =========  ======  =====  =========  =======  ===========
west  ``scan_out[9:0]``   output     Metal3  10     273.84     296.52   0.30 x 1.00
west  ``hrdata[31:0]``    output     Metal3  32     299.04     377.16   0.30 x 1.00
west  ``hreadyout``       output     Metal3  1      379.68     379.68   0.30 x 1.00
west  ``hresp``           output     Metal3  1      382.20     382.20   0.30 x 1.00
west  ``core_clk``        input      Metal3  1      384.72     384.72   0.30 x 1.00
west  ``core_rst_n``      input      Metal3  1      387.24     387.24   0.30 x 1.00
west  ``aud_rst_n``       input      Metal3  1      389.76     389.76   0.30 x 1.00
west  ``hclk``            input      Metal3  1      392.28     392.28   0.30 x 1.00
west  ``hresetn``         input      Metal3  1      394.80     394.80   0.30 x 1.00
west  ``haddr[15:0]``     input      Metal3  16     397.32     435.12   0.30 x 1.00
west  ``hready``          input      Metal3  1      437.64     437.64   0.30 x 1.00
west  ``hsel``            input      Metal3  1      440.16     440.16   0.30 x 1.00
west  ``hsize[2:0]``      input      Metal3  3      442.68     447.72   0.30 x 1.00
west  ``htrans[1:0]``     input      Metal3  2      450.24     452.76   0.30 x 1.00
west  ``hwdata[31:0]``    input      Metal3  32     455.28     533.40   0.30 x 1.00
west  ``hwrite``          input      Metal3  1      535.92     535.92   0.30 x 1.00
west  ``scan_en``         input      Metal3  1      538.44     538.44   0.30 x 1.00
west  ``scan_in[9:0]``    input      Metal3  10     540.96     563.64   0.30 x 1.00
west  ``test_mode``       input      Metal3  1      566.16     566.16   0.30 x 1.00
east  ``aud_chan[3:0]``   output     Metal3  4      480.90     488.46   0.30 x 1.00
east  ``aud_clk``         input      Metal3  1      490.98     490.98   0.30 x 1.00
east  ``aud_data[23:0]``  output     Metal3  24     493.50     551.46   0.30 x 1.00
east  ``aud_ready``       input      Metal3  1      553.98     553.98   0.30 x 1.00
east  ``aud_req``         input      Metal3  1      556.50     556.50   0.30 x 1.00
east  ``aud_valid``       output     Metal3  1      559.02     559.02   0.30 x 1.00
====  ==================  =========  ======  =====  =========  =======  ===========

The script found no signal pin on the north or south edge. The clock pins
are marked USE CLOCK in the abstract. The abstract blocks Metal1 to
TopMetal1 across the whole width from y = 8.68 um to 1030.82 um, which
leaves only empty strips at the south and north edges. Over the block the
chip therefore routes on TopMetal2, and it reaches the signal pins on Metal3
from the west and east. The abstract has no shape on TopVia2 or
TopMetal2.

Power
-----

There are two supplies, VDD and VSS, at 1.2 V nominal (1.08 V at the slow
corner and 1.32 V at the fast one). The SRAM arrays (``VDDARRAY!``) are on
VDD. The block's supply pins are its TopMetal1 stripes, which run north to
south over the whole core, and the TopMetal1 sides of its ring. The chip
connects its TopMetal2 straps to them with TopVia2. The table below was
written by ``scripts/views_pins.tcl`` from the final database of release-9.

===  =========  ==========  ======  ==========  ===========  =========  ===========  =========
net  layer      width (um)  shapes  pitch (um)  x from (um)  x to (um)  y from (um)  y to (um)
===  =========  ==========  ======  ==========  ===========  =========  ===========  =========
VDD  TopMetal1  4.00        82      50.40       63.36        4149.76    8.68         1030.82
VDD  TopMetal1  5.00        2       -           6.16         4175.60    8.68         1030.82
VSS  TopMetal1  4.00        82      50.40       38.16        4124.56    8.68         1030.82
VSS  TopMetal1  5.00        2       -           13.16        4168.60    15.68        1023.82
===  =========  ==========  ======  ==========  ===========  =========  ===========  =========

The 4 um rows are the stripes, with VDD and VSS alternating every 25.2 um.
The 5 um rows are the west and east sides of the ring.

The rows hold 75,427 decap cells (71,364 ``sg13g2_decap_8`` and 4,063
``sg13g2_decap_4``), 2,603 pF between VDD and VSS, counted on the final
database of release-9 by ``make check-decap``. Each cell's capacitance
(35.46 fF and 17.92 fF) is from an AC analysis of the kit's SPICE models at
the typical corner, 1.2 V and 27 C, since the Liberty files give decap
cells none. Half of the free sites were left empty for the hold cells of a
later ECO, and they hold fill.

TopMetal2
~~~~~~~~~

The block contains no TopMetal2 (release-9, ``make check-gds``), so
TopMetal2 over the whole block belongs to the chip. The chip's straps there
are subject to the kit's rule TM2.bR like every other TopMetal2 line: 5 um
between TopMetal2 lines where one is wider than 5 um and they run side by
side for over 50 um.

IR-drop budget
~~~~~~~~~~~~~~

The static drop limit is 3% per rail. The drops of the chip's grid and of
the block's grid add, so the limit is shared between them.

=====  =====================================  ==================================
level  drop measured                          release-9
=====  =====================================  ==================================
block  from its TopMetal1 pins to the cells   VDD 0.032%, VSS 0.030% at 51.03 mW
chip   from the pads to the block's pins      not measured by the block
=====  =====================================  ==================================

The block's figures are from its sign-off at the power of the sustained
workload's frames at the typical corner (51.03 mW, about 43 mA at 1.2 V),
taken from the bench's ``workload_from_ns`` to its ``workload_to_ns``.
Release 1.0's notes gave 39.65 mW with 0.027% and 0.034%. Those were
averaged over the whole bench run, reset and table loading included; over
the frames alone release 1.0 draws 58.25 mW, with 0.031% on VDD and 0.035%
on VSS (run r10, a clean rebuild of release 1.0), and release 1.1 53.95 mW
with 0.028% and 0.030% (run release-5). With release-9's figures, 2.968%
on VDD and 2.970% on VSS of a 3% limit remain for the chip's grid up to the
block's pins. The block's sign-off checks 3% of its own, which is
the whole limit. When the chip gives the block a smaller share, that
share must become the block's limit and be checked by the block's sign-off.

Clocks
------

The three clocks (``core_clk`` 100 MHz, ``hclk`` 50 MHz and ``aud_clk``
12.288 MHz) are asynchronous to each other. Each enters at its own pin and
has its own tree in the block, rooted at that pin. The table below was
written by ``scripts/views_latency.tcl`` from the final database of
release-9 with the view parasitics and the functional constraints. It gives
the arrival of the rising edge at the clock pins of the registers and SRAMs
(clock gates are part of the tree), from an ideal edge at the block's pin.
The first three columns are without the derate and serve the balancing of
the chip's tree. The last two carry the derate of the constraints (cells
1.113 late and 0.95 early, nets 5% either way). The timing models' clock-tree
arcs carry the derate (see *Timing models*).

============  ======  =====  ========  =========  ========  ================  ================
clock         corner  sinks  min (ns)  mean (ns)  max (ns)  min derated (ns)  max derated (ns)
============  ======  =====  ========  =========  ========  ================  ================
``core_clk``  slow    4523   3.325     3.519      3.770     3.159             4.188
``core_clk``  fast    4523   1.358     1.451      1.528     1.290             1.693
``hclk``      slow    262    0.841     0.893      0.947     0.799             1.053
``hclk``      fast    262    0.348     0.370      0.396     0.331             0.440
``aud_clk``   slow    56     0.672     0.703      0.723     0.638             0.804
``aud_clk``   fast    56     0.276     0.297      0.313     0.262             0.348
============  ======  =====  ========  =========  ========  ================  ================

Release 1.1 (run release-5) gave a mean of 3.147 ns for ``core_clk``, 0.724 ns
for ``hclk`` and 0.608 ns for ``aud_clk`` at slow. The trees of release 2.0,
built from weaker cells, are 0.372 ns, 0.169 ns and 0.095 ns later.

To balance a chip register that exchanges data with the block, the chip's
tree should reach that register about the mean insertion delay after it
reaches the block's clock pin. The port budgets below are counted from the
same mean.

Resets
------

Each domain has its own asynchronous active-low reset pin, released
through a two-flop synchronizer inside the block. A reset can be asserted
for one domain alone while the others keep running (specification,
*Resets*). The resets need no order. At power-up the three can be released
in any order, because every crossing holds its outputs until both of its
domains are out of reset as its own side sees them. Each reset must be held
for its minimum length.

==============  ===========  =========================================
reset           minimum      note
==============  ===========  =========================================
``core_rst_n``  400 ns       clears the tables' validity and the pages
``hresetn``     100 ns       the first transfer no earlier than the
                             third rising ``hclk`` edge after release
``aud_rst_n``   400 ns       the next two answers are frames of zeros
==============  ===========  =========================================

After ``core_rst_n`` is released, the block writes zeros into its phase and
delay-line memories for 1,024 ``core_clk`` cycles (10.24 us). AHB accesses
to core resources wait during that time, and no frame starts.

Timing at the ports
-------------------

The block is closed with the port budgets below. Delays count from the
mean clock arrival at the block's registers. In the SDC views they are set
with ``-reference_pin`` on the register clock pin nearest that mean. Every
output comes straight from a register.

====================  ===========  =========  ==========  ===============
ports                 clock        input max  output max  driver and load
====================  ===========  =========  ==========  ===============
AHB                   ``hclk``     10 ns      10 ns       buf_4, 20 fF
audio                 ``aud_clk``  29 ns      29 ns       buf_4, 10 fF
scan (shift mode)     own domain   25%        25%         buf_4, 20 fF
====================  ===========  =========  ==========  ===============

Setup is timed at the slow corner (1.08 V, 125 C) and hold at both the slow
and the fast corner, with cell delays derated by 1.113 late (5% OCV and 6%
end-of-life aging) and 0.95 early, and net delays by 5% either way. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps. The reset
pins are asynchronous. Each reaches synchronizers in the block, bounded by
``set_max_delay 10 -ignore_clock_latency`` from the pin, and removal is not
timed. ``scan_en`` and ``test_mode`` are static, and each SDC
view holds them at the mode's value.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` reads the abstract and the timing models in OpenROAD,
and each mode's constraints in OpenSTA on the netlist and the parasitics at
both corners. It fails on a warning or error in any session. On release-9
the pins of the LEF, of the models and of the netlist agreed by name and
direction (149 signal pins, VDD and VSS as supplies), and the LEF size
matched the die.

=====  ======  ========================  ==================  =================
mode   corner  unconstrained endpoints   worst setup (ns)    worst hold (ns)
=====  ======  ========================  ==================  =================
func   slow    0                         +0.571              +0.144
func   fast    0                         +6.161              +0.034
shift  slow    0                         +2.020              +0.144
shift  fast    0                         +7.028              +0.034
=====  ======  ========================  ==================  =================

These slacks are those of the views in OpenSTA. The sign-off command gave
+0.681 ns setup in the functional mode, +2.118 ns in the shift mode, and
+0.181 ns hold at slow and +0.050 ns at fast for the same layout, so the
views are the more pessimistic by up to 0.11 ns. The cause of the
difference was not analysed.

Timing models
~~~~~~~~~~~~~

The timing models describe the block at its pins for the chip's timer. Each
mode and corner has an early and a late model.

=====  ======  =====================================  ====================================
mode   corner  early model                            late model
=====  ======  =====================================  ====================================
func   slow    ``dockage_wto_func_slow_early.lib``    ``dockage_wto_func_slow_late.lib``
func   fast    ``dockage_wto_func_fast_early.lib``    ``dockage_wto_func_fast_late.lib``
shift  slow    ``dockage_wto_shift_slow_early.lib``   ``dockage_wto_shift_slow_late.lib``
shift  fast    ``dockage_wto_shift_fast_early.lib``   ``dockage_wto_shift_fast_late.lib``
=====  ======  =====================================  ====================================

The two models of a pair hold the same setup, hold and clock-tree arcs. The
late model's clock-to-output arcs give the latest arrival at each output,
and the early model's the earliest. The chip's timer reads a pair into one
corner as minimum and maximum libraries, so that setup checks and latest
arrivals come from the late model, and hold checks and earliest arrivals
from the early one. The models carry the block's derate (cell delays 1.113
late and 0.95 early, net delays 5% either way). The chip should leave the
block's instance out of its own derate, because the clock-to-output arcs are
otherwise derated twice, which costs margin without cause. In OpenSTA, with
the block placed as ``u_block``::

   define_corners slow fast
   read_liberty -corner slow -min dockage_wto_func_slow_early.lib
   read_liberty -corner slow -max dockage_wto_func_slow_late.lib
   read_liberty -corner fast -min dockage_wto_func_fast_early.lib
   read_liberty -corner fast -max dockage_wto_func_fast_late.lib
   set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_block]

The models hold no clock uncertainty, since the chip applies its own. The
setup arcs of the reset pins come from the block's bounded reset paths and do
not replace the bound of 10 ns.

Each pair is written in an OpenROAD session of its own with one corner
loaded, from the mode's constraints without port delays and drivers.
``write_timing_model`` sets the derate aside before it times the block, so
its model cannot carry it. That model serves only as the frame of pins,
capacitances and output transitions. The session replaces every delay and
constraint in it by a value measured from the derated timing of the
netlist and parasitics, by the definitions of ``write_timing_model``:

==================  ===========================================================
arc                 value
==================  ===========================================================
setup               latest data arrival minus earliest clock arrival at the
                    register, plus its setup time, the largest over every
                    register that the input reaches
hold                latest clock arrival minus earliest data arrival at the
                    register, plus its hold time, the largest over every
                    register
clock-to-output     latest (late model) or earliest (early model) arrival at
                    the output, at eight loads from 1 fF to 300 fF
clock tree          earliest and latest arrival at the clock pins of the
                    registers and SRAMs
==================  ===========================================================

Every value counts from the clock edge at the clock pin and from the data
pin's own arrival, with the transition at each input pin that the sign-off
constraints' driver gives there (``sg13g2_buf_4`` on the data inputs and
``sg13g2_buf_8`` on the clock pins). The drivers' own delay belongs to the
chip. The load axis contains the constraints' 10 and 20 fF, and the output
pins have no capacitance of their own, because their tables already contain
the block's net. Measured without the derate and with sharp edges, the same
arcs reproduce ``write_timing_model``'s setup, hold and clock-tree arcs
within 2 ps, and the session stops when they do not (on run release-9 they
agreed within 0.01 ps).

``make check-views`` compares every arc of the eight models with flat timing
in OpenSTA sessions of its own. The flat timing uses the netlist, the
parasitics, the derate and the mode's constraints, with the same edges at
the pins and the constraints' loads. The check also times the setup, hold
and clock-to-output arcs through each pair in a chip top, which contains the
block alone and reads the pair and the derate as shown above. It fails when
an arc favours the chip by more than 5 ps. Such an arc has a smaller setup
or hold requirement, an earlier latest or later earliest output, or a later
latest or earlier earliest insertion delay than the flat timing. Pessimism
passes, and the worst of it is reported. The table below was written by
``scripts/views_compare.py`` for run release-9.

================  ====  ===================  =========================  ====================  ==========================
model             arcs  worst optimism (ns)  at                         worst pessimism (ns)  at
================  ====  ===================  =========================  ====================  ==========================
func slow early   437   +0.000               ``scan_in[9]`` setup rise  0.000                 ``aud_clk`` clock max fall
func slow late    437   +0.000               ``scan_in[9]`` setup rise  0.000                 ``aud_clk`` clock max fall
func fast early   437   +0.000               ``scan_in[9]`` setup rise  0.000                 ``aud_clk`` clock max fall
func fast late    437   +0.000               ``scan_in[9]`` setup rise  0.000                 ``aud_clk`` clock max fall
shift slow early  440   +0.000               ``scan_in[9]`` setup rise  0.000                 ``aud_clk`` clock max fall
shift slow late   440   +0.000               ``scan_in[9]`` setup rise  0.000                 ``aud_clk`` clock max fall
shift fast early  440   +0.000               ``scan_in[9]`` setup rise  0.000                 ``aud_clk`` clock max fall
shift fast late   440   +0.000               ``scan_in[9]`` setup rise  0.000                 ``aud_clk`` clock max fall
func slow chip    571   +0.000               ``scan_in[9]`` setup rise  0.000                 ``aud_ready`` hold fall
func fast chip    571   +0.000               ``scan_in[9]`` setup rise  0.000                 ``aud_ready`` hold fall
shift slow chip   574   +0.000               ``scan_in[9]`` setup rise  0.000                 ``aud_ready`` hold fall
shift fast chip   574   +0.000               ``scan_in[9]`` setup rise  0.000                 ``aud_ready`` hold fall
================  ====  ===================  =========================  ====================  ==========================

The rows marked chip hold the arcs timed through the models in the chip
top. Every arc agreed with flat timing within 0.01 ps, the rounding of the
model files, so the arcs named in the table only show where the largest of
these rounding differences fell.

``make check-views-test`` runs the comparison again on copies of the models
with one table changed, as ``tests/cases/views_optimistic.txt`` lists, against
the flat timing of the last ``make check-views``. It passes when each change
of 6 ps in the chip's favour fails the comparison on exactly that arc, and a
change of 4 ps passes. On the views and flat timing of run release-9 all
six cases gave the expected result. One of them moves the latest rise of
``hrdata[0]`` in the slow late functional model 6 ps earlier, and the
comparison then failed with ``FAIL func slow late: output max rise of
hrdata[0] to hclk favours the chip by 0.0060 ns (model 1.81620, flat
1.82220)``.

Where the chip reads the models as shown, it need hold back no margin for
them beyond the comparison's 5 ps. Where its edges at the block's pins are
slower than those of the sign-off drivers, it must allow for the slower
first cells inside the block (see *Known limits*).

Test
----

Every flip-flop is on one of ten scan chains, 4,832 flip-flops in all,
the 52 spare flip-flops among them (release-9, ``make check-scan``).
Chains stay within one clock domain.

======  ============  ===================================
chains  clock         ports
======  ============  ===================================
0 to 7  ``core_clk``  ``scan_in[7:0]``, ``scan_out[7:0]``
8       ``hclk``      ``scan_in[8]``, ``scan_out[8]``
9       ``aud_clk``   ``scan_in[9]``, ``scan_out[9]``
======  ============  ===================================

In shift mode every clock runs at 25 MHz with ``scan_en`` and ``test_mode``
at 1 and the reset pins held inactive, as ``dockage_wto_shift.sdc`` sets
them. ``scan_en`` opens every clock gate. In ``test_mode`` each reset
synchronizer and reset indicator is bypassed by its own domain's reset pin,
so no reset comes from a scan flip-flop. The shift-mode timing models time
the chains at 25 MHz from the chip.

The SRAMs are not on the chains, and their BIST ports are tied off. They are
tested through the AHB slave, which can write and read back every word of
every SRAM while the block is stopped (``CTRL.STOP``).

Spare cells
-----------

The block carries 48 groups of spare cells, so that a later change of a gate
or a register can be made on Metal1 to Metal5 and the vias alone. Release
1.1 placed 44 of them in the channel between the table SRAM row and the
south row, which the placement script finds from the macros and their
keep-outs (491.5 to 3689.9 um in x, up to 670.4 um in y, down to the south
keep-outs or to the core edge in the pocket between ``u_param_hi`` and
``u_delay``). Release 2.0 adds four groups at the ends: two at the west end
beside the AHB slave and the configuration unit's read return
(``engine_rdata``, ``read_data``, ``read_acknowledge``), and two at the
east end beside the output buffer.

Every group contains the same gates, side by side in one row:

=====================  =====  ===========================================
cell                   count  inputs
=====================  =====  ===========================================
``sg13g2_inv_1``       2      ``A`` on the group's tie-low net
``sg13g2_nand2_1``     1      ``A`` and ``B`` on the tie-high net
``sg13g2_nor2_1``      1      ``A`` and ``B`` on the tie-low net
``sg13g2_mux2_1``      1      ``A0`` and ``A1`` high, ``S`` low
``sg13g2_buf_1``       1      ``A`` on the tie-low net
``sg13g2_sdfrbpq_1``   1, 2   one for each domain, see below
``sg13g2_tielo``       1      drives six inputs
``sg13g2_tiehi``       1      drives four inputs, and a channel flip-flop's reset
=====================  =====  ===========================================

The gates' outputs are left open. The gates and tie cells are dont_touch,
so that repair never sizes, buffers or removes them. Their supply pins are
joined by the placement script, since ``global_connect`` skips dont_touch
cells.

A channel group's flip-flop is the scan flip-flop of the rest of the design
and belongs to the clock domain of most scan flip-flops within 150 um of its
group. An end group holds one flip-flop for each clock domain with registers
within 150 um of it, so that a change in either domain finds a flip-flop of
its own clock: ``hclk`` and ``core_clk`` at the west end, ``aud_clk`` and
``core_clk`` at the east end. Its ``RESET_B`` is on its domain's
synchronized reset (``core_reset_n``, ``hclk_reset_n`` or
``aud_reset_n``), so it needs no new reset wiring when it is used. The
cells are named ``spare_NN_flop_CLOCK``. Its
``CLK`` is joined to the domain's clock port before the clock tree is built,
so the tree builder takes it as a sink of the ungated tree. ``D`` is driven
from its own ``Q``, so the flip-flop holds its state in functional mode, its
``D`` is a timed endpoint and the scan stitcher does not take it for a
synchronizer's first stage. A channel flip-flop's ``RESET_B`` is on the
tie-high net. It is
stitched into its domain's chain like any other flip-flop, but never as the
last one, and it is not dont_touch, because the tree builder stops on a
dont_touch sink. A change that uses it keeps ``SCD``, ``SCE`` and the
``Q`` to the next flip-flop of the chain, and reconnects ``D``, ``RESET_B``
and further loads of ``Q``. With the 52 spare flip-flops the ten chains
hold 4,832 flip-flops, all of which shift in ``make check-scan``.

The groups stand in two staggered rows, one along the table row's keep-outs
and one along the south keep-outs, each 123.0 um from its edge, with 168.3 um
between the groups of a row. With a reach r of 150 um and the channel's
deepest part h = 518.9 um high, the inset d = (h - r) / 3 and a spacing of
2 sqrt(r^2 - d^2) cover both edges and the band between the rows. Where the
pocket and the shelf over ``u_delay`` still leave a channel point beyond
150 um, the script adds a group at that point, moved inwards. Once
legalized, every channel point lies within 160 um of a group's centre, which
``make check-floorplan`` holds together with the groups' cells and ties, and
the flip-flops' clock, state, reset and chains. On the placement and
final databases of release-9 every channel point lay within 154.6 um.
The end groups bring every register of the AHB slave, the configuration
read return and the output buffer within 150 um of a flip-flop of its own
domain (140.4 um at worst, ``u_outbuf.word[17].value[2]``), which the same
check holds at 160 um.

The table was written by ``scripts/spare_list.tcl`` (``ODB=... openroad
-no_init -exit scripts/spare_list.tcl``) from the final database of
release-9. The place counts the flip-flops from ``scan_in``, and x and y
give the flip-flop's lower left corner. The reset column names the
flip-flop's reset net, or the group's tie-high cell. Every spare
flip-flop is ``sg13g2_sdfrbpq_1``.

=====  =========  =========  ============  ================  =====  ============
group  x (um)     y (um)     domain        reset             chain  place
=====  =========  =========  ============  ================  =====  ============
00        525.12     412.02  ``core_clk``  ``sg13g2_tiehi``  3      13 of 564
01        549.12     275.94  ``core_clk``  ``sg13g2_tiehi``  1      1 of 564
02        571.68     548.10  ``core_clk``  ``sg13g2_tiehi``  6      563 of 564
03        656.16     275.94  ``core_clk``  ``sg13g2_tiehi``  1      11 of 564
04        740.16     548.10  ``core_clk``  ``sg13g2_tiehi``  6      553 of 564
05        824.16     275.94  ``core_clk``  ``sg13g2_tiehi``  1      25 of 564
06        908.64     551.88  ``core_clk``  ``sg13g2_tiehi``  6      543 of 564
07        992.64     275.94  ``core_clk``  ``sg13g2_tiehi``  1      46 of 564
08       1076.64     548.10  ``core_clk``  ``sg13g2_tiehi``  6      504 of 564
09       1161.12     279.72  ``core_clk``  ``sg13g2_tiehi``  1      81 of 564
10       1245.12     548.10  ``core_clk``  ``sg13g2_tiehi``  6      486 of 564
11       1257.60     226.80  ``core_clk``  ``sg13g2_tiehi``  0      85 of 565
12       1329.60     291.06  ``core_clk``  ``sg13g2_tiehi``  1      97 of 564
13       1413.60     548.10  ``core_clk``  ``sg13g2_tiehi``  6      458 of 564
14       1497.60     291.06  ``core_clk``  ``sg13g2_tiehi``  1      98 of 564
15       1582.08     548.10  ``core_clk``  ``sg13g2_tiehi``  6      443 of 564
16       1666.08     291.06  ``core_clk``  ``sg13g2_tiehi``  1      102 of 564
17       1750.08     548.10  ``core_clk``  ``sg13g2_tiehi``  6      435 of 564
18       1834.56     291.06  ``core_clk``  ``sg13g2_tiehi``  1      103 of 564
19       1918.56     548.10  ``core_clk``  ``sg13g2_tiehi``  6      415 of 564
20       2002.56     291.06  ``core_clk``  ``sg13g2_tiehi``  1      123 of 564
21       2067.84     226.80  ``core_clk``  ``sg13g2_tiehi``  0      169 of 565
22       2087.04     548.10  ``core_clk``  ``sg13g2_tiehi``  6      398 of 564
23       2171.04     275.94  ``core_clk``  ``sg13g2_tiehi``  1      141 of 564
24       2255.04     548.10  ``core_clk``  ``sg13g2_tiehi``  6      388 of 564
25       2339.52     275.94  ``core_clk``  ``sg13g2_tiehi``  1      151 of 564
26       2423.52     544.32  ``core_clk``  ``sg13g2_tiehi``  6      372 of 564
27       2507.52     275.94  ``core_clk``  ``sg13g2_tiehi``  1      176 of 564
28       2592.00     544.32  ``core_clk``  ``sg13g2_tiehi``  6      359 of 564
29       2676.00     279.72  ``core_clk``  ``sg13g2_tiehi``  1      218 of 564
30       2760.00     548.10  ``core_clk``  ``sg13g2_tiehi``  6      345 of 564
31       2844.48     154.98  ``core_clk``  ``sg13g2_tiehi``  0      326 of 565
32       2907.84     347.76  ``core_clk``  ``sg13g2_tiehi``  2      303 of 564
33       2928.48     548.10  ``core_clk``  ``sg13g2_tiehi``  6      336 of 564
34       3012.96     147.42  ``core_clk``  ``sg13g2_tiehi``  0      290 of 565
35       3096.96     548.10  ``core_clk``  ``sg13g2_tiehi``  6      335 of 564
36       3167.52     347.76  ``core_clk``  ``sg13g2_tiehi``  2      289 of 564
37       3180.96     147.42  ``core_clk``  ``sg13g2_tiehi``  0      283 of 565
38       3265.44     548.10  ``core_clk``  ``sg13g2_tiehi``  6      321 of 564
39       3350.88     491.40  ``core_clk``  ``sg13g2_tiehi``  5      333 of 564
40       3433.44     551.88  ``core_clk``  ``sg13g2_tiehi``  6      312 of 564
41       3517.92     487.62  ``core_clk``  ``sg13g2_tiehi``  5      315 of 564
42       3601.92     548.10  ``core_clk``  ``sg13g2_tiehi``  6      295 of 564
43       3624.48     491.40  ``core_clk``  ``sg13g2_tiehi``  5      301 of 564
44        130.08     400.68  ``core_clk``  ``core_reset_n``  3      562 of 564
44        146.88     396.90  ``hclk``      ``hclk_reset_n``  8      205 of 262
45        249.12     412.02  ``core_clk``  ``core_reset_n``  3      1 of 564
45        265.92     419.58  ``hclk``      ``hclk_reset_n``  8      152 of 262
46       3443.04     502.74  ``aud_clk``   ``aud_reset_n``   9      45 of 56
46       3459.84     510.30  ``core_clk``  ``core_reset_n``  5      254 of 564
47       3689.76     510.30  ``aud_clk``   ``aud_reset_n``   9      44 of 56
47       3706.56     510.30  ``core_clk``  ``core_reset_n``  5      279 of 564
=====  =========  =========  ============  ================  =====  ============

Known limits
------------

The power of release 2.0 over the workload's frames, 51.03 mW at sign-off
(run release-9), misses the goal of at most 49.5 mW and stands open in the block's pending
list (release 1.1 drew 53.95 mW). The chip's power budget must use the
measured figure together with the SRAM access difference (see *SRAM power
for the chip's budget*).

The clock-trunk report of release-9 passes: every one of the 959 clock
trunk nets lies on Metal4 and Metal5 at double width, with no wire below
Metal4 (``clock_trunks.rpt``, ``make check-clock-layers``), and at least
twice the minimum spacing from every other net outside pin access
(``make check-clock-spacing``, nearest 0.439 um).

The equivalence checks of release-9 passed, but the RTL check rests 221 of
16,654 compare points, among them configuration write data and the
decimator's products, on 20,000 random cycles rather than on a proof.

The timing models hold for the edges that the sign-off drivers give at the
input pins. They are compared with flat timing at the constraints' loads of
10 and 20 fF, and their other load points come from the same measurement
without a check. Their output transitions are ``write_timing_model``'s,
since the derate changes no transition in OpenSTA. In the functional mode
of run r10 (release 1.0), flat timing with every input transition doubled
(``core_clk`` 0.25 ns in place of 0.125 ns at slow) gave latest outputs and
insertion delays up to 52 ps later and hold requirements up to 37 ps larger
than the models at slow, and 14 ps and 10 ps at fast. Setup arcs stayed
pessimistic. This comparison was not repeated on release 2.0. A chip with
slower edges at the block's pins than the sign-off drivers give must hold
back such a margin, or time the block flat from the netlist, the parasitics
and the SDC views.

The abstract's obstructions on Metal1 to TopMetal1 cover the signal and
supply pin shapes as well. They end at the block's edge, and a test chip in
OpenROAD (``make check-abstract``) routed a buffer to each of the 149
signal pins with no router violation on the abstract of release-3, which is
written the same way. Other routers were not tried, and the west pins are
reached only at their outer edge.

Figures of a new layout
-----------------------

The tables and figures of release 2.0 in these notes are from run
release-9; a section that gives another run's figure names it. From a new
final layout, ``make views integration-tables`` writes the pin, supply and
insertion-delay tables again, ``make check-views`` the read-back and the
comparison with flat timing, ``make check-views-test`` the comparison's
own test, ``make check-clock-layers`` the clock-trunk count,
``make check-decap`` the decap count, ``make check-floorplan`` the spares'
reach and ``scripts/spare_list.tcl`` their positions. The IR-drop,
equivalence and power figures come from the sign-off command, and the SRAM
access figures from ``make sram-power``.
