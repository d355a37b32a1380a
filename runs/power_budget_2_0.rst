Power budget of release 2.0, restated (base-2)
==============================================

The baseline of release 2.0 (run base-2) draws 53.64 mW at sign-off over
the workload frames, and the goal of 49.5 mW needs 4.14 mW off. The budget
measured on that layout (Power budget of release 2.0) priced each item as a
swap on the tree as built. This record restates it with the cells that the
rebuilt tree will use (``buf_4`` leaves, ``buf_2`` balancing and delay
cells, ``buf_4`` branches only where their slow-corner slew stays within
0.4 ns), figures gate cloning and new register enables on the same terms,
and breaks down the 3.91 mW of data buffers and hold cells and the 4.75 mW
of other logic by unit and net class. The design is not changed.

``make power-restated`` (``flow/budget.mk``, ``scripts/power_restated.py``)
reads the outputs of ``make power-budget`` on base-2 (the export of every
instance's sign-off power, the clock tree, the what-ifs, the slow-corner
table and ``budget.json``), base-2's final netlist and the RTL. It was run
as::

    make power-restated BUDGET_DIR=<base-2 budget> RESTATED_DIR=<output> \
      BUDGET_ODB=<base-2 final.odb> RESTATED_NETLIST=<base-2 final.v> \
      RESTATED_SLOW_SPEF=<slow SPEF of base-2> BUDGET_THREADS=4

base-2's own slow-corner SPEF no longer exists, so one was extracted from
its final database in the way of the flow's SPEF view (the kit's OpenRCX
rules, capacitance scaled by 1.12). It reproduces the budget's slow-corner
rows exactly::

    budget_slew: base             clock slew up to 0.261 ns, core sinks 3.306 to 3.863 ns, skew 0.557 ns
    budget_slew: branch_buf4      clock slew up to 0.470 ns, core sinks 3.831 to 4.910 ns, skew 1.078 ns
    budget_slew: tree_combined    clock slew up to 0.292 ns, core sinks 3.283 to 3.826 ns, skew 0.542 ns

The script stops on a missing or unparsed input, a cell that no Liberty
file holds, logic that reaches no named net, Liberty slews that do not
describe the measured tree, and counted branches whose measured slow slew
is over the limit. ``make power-restated-test`` shows it refusing thirteen
bad inputs (``tests/cases/power_budget_restated``), and reports a case that
is accepted as a failure.

Data buffers and other logic
----------------------------

Every buffer and hold cell takes the net at the start of its buffer chain,
and every logic cell the net that it drives. A net belongs to the unit
whose instance prefix it carries, or to the unit that drives it at the top
level (from the RTL's port directions), and a net without a name takes the
unit and class of the named nets and registers that it feeds. A chain that
ends only on scan data, scan enable or reset pins takes that class.

===============  =======  ==========  ==========  =======  ===========  ========  ========
unit             buffers  buffers mW  hold cells  hold mW  logic cells  logic mW  total mW
===============  =======  ==========  ==========  =======  ===========  ========  ========
``u_lane``         1019        1.58         540     0.33        10434      3.73      5.64
``u_decimator``     377        0.17          49     0.01         4628      0.74      0.92
``u_table_o1``      167        0.40           7     0.01          161      0.02      0.43
``u_param_lo``      141        0.34          65     0.01          149      0.00      0.34
``u_mixbus``        157        0.13          95     0.01         2331      0.16      0.31
``u_param_hi``      126        0.22          83     0.05          148      0.00      0.28
``u_table_e0``       90        0.22          32     0.01          156      0.02      0.24
``u_delay``         178        0.14           3     0.00           66      0.01      0.15
``u_table_o0``       53        0.09           3     0.00          152      0.01      0.10
``u_phase``          27        0.04          44     0.03           96      0.02      0.09
``u_sequencer``      65        0.07          17     0.00          114      0.01      0.08
``u_table_e1``       14        0.02          10     0.01          154      0.02      0.05
``u_config``       1346        0.02         640     0.00         3078      0.01      0.03
others             1549        0.00         235     0.00         1507      0.00      0.00
total              5309        3.44        1823     0.47        23174      4.75      8.66
===============  =======  ==========  ==========  =======  ===========  ========  ========

The other units (the output buffer, the AHB slave, the ports, the reset
synchronizers and the spare cells) draw under 0.01 mW together. 220 logic
cells that reach no named net draw nothing over the window.

===========================  =======  ==========  ==========  =======  ===========  ========  ========
net class                    buffers  buffers mW  hold cells  hold mW  logic cells  logic mW  total mW
===========================  =======  ==========  ==========  =======  ===========  ========  ========
lane multipliers                 224        0.33           0     0.00         6217      2.32      2.65
lane pipeline, other             449        0.83          92     0.11         1949      0.66      1.60
decimator                        227        0.16           0     0.00         3707      0.69      0.85
lane check decode (SECDED)       110        0.14           5     0.00          970      0.50      0.64
parameter read                   222        0.51          19     0.05            0      0.00      0.56
SRAM addresses and writes        750        0.37         533     0.04         1837      0.09      0.50
table reads                      221        0.44           3     0.00            0      0.00      0.45
bus accumulate                   157        0.13           3     0.00         2331      0.16      0.30
scan chains                       25        0.00         976     0.21            0      0.00      0.21
lane to the mix buses             34        0.09          25     0.03          202      0.08      0.20
lane field rings                 111        0.10           0     0.00          469      0.08      0.18
lane, other nets                  43        0.07          19     0.02          310      0.07      0.16
delay-line read                  108        0.10           0     0.00            0      0.00      0.10
sequencer (``issue_voice``)       65        0.07           3     0.00          114      0.01      0.08
decimator, other nets            149        0.01          24     0.01          921      0.04      0.06
lane wrap flags                   48        0.03           0     0.00          317      0.02      0.05
phase read                        12        0.03           0     0.00            0      0.00      0.03
configuration and the rest      2354        0.03         121     0.00         3830      0.02      0.05
total                           5309        3.44        1823     0.47        23174      4.75      8.66
===========================  =======  ==========  ==========  =======  ===========  ========  ========

The bus taps (``dump_data``, the mix buses into the decimator) carry no
buffer of their own in base-2. The lane draws 5.64 mW of the 8.66 mW, and
its multipliers alone 2.65 mW, of which 1.42 mW is switching of their
6,217 cells.

The buffered nets that draw most:

===========================  ============  ==========================
net (start of the chain)     unit          buffers and hold cells mW
===========================  ============  ==========================
``param_lo_rdata``           u_param_lo    0.333
``table_o1_rdata``           u_table_o1    0.226
``param_hi_rdata``           u_param_hi    0.222
``table_e0_rdata``           u_table_e0    0.157
``u_table_o1.address``       u_table_o1    0.125
``u_lane.s8_set``            u_lane        0.116
``delay_rdata``              u_delay       0.096
``issue_voice``              u_sequencer   0.070
``u_lane.bend``              u_lane        0.054
``table_o0_rdata``           u_table_o0    0.051
===========================  ============  ==========================

Items found
-----------

The breakdown names these further items. Each is a measured draw, not a
saving, and none has been tried.

=============================================  =====  =====================================================
item                                           mW     what could cut it
=============================================  =====  =====================================================
hold cells on the scan paths                   0.21   976 hold cells between a register and the next scan
                                                      input switch with the functional data; a chain order
                                                      that needs fewer of them in shift mode
lane multipliers (logic and buffers)           2.65   partial products switch through the adder trees;
                                                      operand isolation in bubble slots or a
                                                      glitch-reducing structure
table set select ``s8_set``                    0.12   one select of 128 multiplexers buffered over the
                                                      lane; a copy of the register per word
table and parameter read buffers               1.01   the long reads across the macro row; placement of
                                                      the capture registers beside the lane
table address buffers (``u_table_o1``)         0.13   the same
=============================================  =====  =====================================================

Clock tree with the new cells
-----------------------------

============================================  =====  ========  ============  ============  ===================
tree item (what-if on base-2)                 cells  saved mW  slow slew ns  slow skew ns  within, as a swap
============================================  =====  ========  ============  ============  ===================
leaves ``buf_8`` as ``buf_4``                   810      1.13         0.292         0.585  yes
balancing ``buf_4`` as ``buf_2``                367      0.35         0.260         0.522  yes
both together                                  1177      1.49         0.292         0.542  yes
delay buffers ``buf_8`` as ``buf_2``            129      0.78         0.365         0.899  slew only
branches ``buf_8`` as ``buf_4``, all            383      0.85         0.470         1.078  no
branches within 0.4 ns                          382      0.85         0.348         1.078  slew only
============================================  =====  ========  ============  ============  ===================

base-2's branch what-if swaps 383 branch and repeater cells, not the 429 of
release 1.2's layout, for the same 0.85 mW. The slow slew of each branch's
own output net is not kept by ``make power-budget``, so it was computed from
the slow Liberty tables (``output_transition`` of ``power_budget.py``) at
the load of ``tree.tsv``, down the tree from each root, with the leaves,
balancing and delay cells below already changed. The tables see no wire, so
they give 0.223 ns at most as built and 0.411 ns with every branch swapped,
against 0.261 and 0.470 ns measured. Each computed slew is therefore scaled
by 1.175, the larger ratio. Only ``clkbuf_leaf_11_core_clk`` (two gates and
two balancing cells over 0.252 pF of wire) exceeds 0.4 ns, and swapping the
other 382 branches measures 0.348 ns at slow with the extracted SPEF.

==========================  ========
scaled branch slew (ns)     branches
==========================  ========
0.00 to 0.10                     213
0.10 to 0.20                     161
0.20 to 0.30                       7
0.35 to 0.40                       1
0.45 to 0.50                       1
==========================  ========

The slew therefore limits one branch. The skew is what limits the item: a
branch swap delays every sink by 0.5 to 1.0 ns, so the core skew reaches
1.078 ns, and the restated tree as one swap (leaves, balancing cells, delay
cells and the 382 branches) measures 0.358 ns of slew and 1.042 ns of skew.
A swap leaves the tree balanced for the cells that it replaced, while the
tree builder balances the rebuilt tree for the new ones, with further
delay cells whose power no what-if measures. The delay cells and the
branches are therefore upper figures, and a rebuilt tree can save less than
the swap (trial tree-7's rebuilt balancing saved 0.11 mW against tree-9).

Gate cloning
------------

Against ``buf_4`` leaves, a leaf draws 4.21 uW per unit of enable rate
(internal and its input, typical Liberty at each leaf's slew and load) and
a clone driving the same load 1.50 uW, and each clone takes 2.01 uW from
the ungated clock. The break-even enable rate is 0.742, a clone at 0.9
gains 0.43 uW, and a clone takes 16.3 um2 more than the leaf. In the slow
Liberty, ``sg13g2_slgcp_1`` reaches 0.4 ns at 0.0618 pF (0.0617 pF at an
input slew of 0.261 ns).

Twenty gates lie above break-even (the lane's stage gates, its lane gate,
the parameter and phase capture gates and the mix-bus sample gate, at
enable rates of 0.937 to 1.000), and 14 of them gain with the buffers
between the gate and its leaves moved to the ungated clock. Nine of those
keep every clone within 0.4 ns at slow, for 0.009 mW with 46 clones and
about 750 um2. The largest gain, ``u_lane.u_lane_gate`` at 0.010 mW, needs
15 clones of which two exceed the limit (0.584 ns). Cloning is worth about
nothing on these terms.

New register enables
--------------------

In base-2, 19 buffers and hold cells lie between the enable logic and the
GATE pins of the 125 gates, 0.004 uW a gate, so the cost of a gate is not
on its enable net. Release 1.1's 62 gates added 0.47 mW of data buffers
and hold cells (about 7.6 uW a gate), which follows from the moved clock
arrivals, and each new enable is charged that. Against each ungated group's
saving from the budget (its clock pins at the probed load rate, less the
gate's own power), with the synchronizers left out:

=============================  ====  =========  =========  ===================
ungated group                  bits  load rate  saving mW  less 7.6 uW, mW
=============================  ====  =========  =========  ===================
``u_config.clear_count``         10      0.000     0.0411               0.0335
``u_config.state``                9      0.000     0.0369               0.0293
``u_sequencer.issue_history``     5      0.078     0.0165               0.0089
``u_config.table_en``             4      0.000     0.0149               0.0073
``u_config.read_binary``          3      0.000     0.0109               0.0033
``u_sequencer.tick``              4      0.008     0.0109               0.0033
``u_ahb.state``                   5      0.000     0.0092               0.0016
=============================  ====  =========  =========  ===================

These seven groups gain 0.09 mW together. Every other ungated group saves
less than its enable costs.

Total
-----

==========================================  =====  ======================================
restated item                               mW     limit
==========================================  =====  ======================================
leaves ``buf_4`` and balancing ``buf_2``     1.49  within slew and skew as a swap
delay cells ``buf_2``                        0.78  slew 0.365 ns; skew needs the rebuild
382 branches ``buf_4``                       0.85  slew 0.348 ns; skew needs the rebuild
gate cloning against ``buf_4`` leaves        0.01  9 gates, slow slew within 0.4 ns
new enables net of their cost                0.09  7 groups
macro addresses held while idle              0.04  holding registers not counted
total                                        3.26
needed                                       4.14
==========================================  =====  ======================================

**The restated budget does not reach the 4.14 mW needed.** With every item
at its swap figure it gives 3.26 mW, 0.88 mW short. Without the branches
(if balancing them costs what they save) it gives 2.41 mW, 1.73 mW short.
The range of 2.3 to 2.8 mW, about 1.4 mW short, is confirmed in kind:
more branches keep the slew than assumed (382 of 383), but their saving
rests on a rebalancing that no trial has measured, and the budget stays
short at either end. Of the breakdown's items, only the hold cells on the
scan paths (0.21 mW) and the multipliers (2.65 mW) are large enough to
close the rest, and neither has been measured as a change.

``make power-restated`` took 36 s at four threads, 24 s of it at the slow
corner::

    power_restated: PASS the restated items give 3.26 mW, which falls short of 4.14 mW

Not checked
-----------

The items were measured one by one on base-2's wires and added. The tree
items together, and the rebalancing that the builder adds for them, have
no power figure, because base-2's typical SPEF and activity are gone and no
what-if of the whole restated tree was made. Slew and skew were read at the
slow corner in the functional mode only, with a SPEF extracted again from
the database rather than the sign-off's own. The branch slews come from
Liberty tables scaled to the measured maxima, and only the set of 382 was
measured as a whole. The enable cost is release 1.1's mean per gate and
was not measured per group. The enable logic of a new gate, the registers
that would hold the macro addresses and the wiring of the clones' ungated
clock are not counted. The items found in the breakdown are draws, not
measured savings, and the multipliers' share of glitches was not separated
from their functional switching.
