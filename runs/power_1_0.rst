Power of release 1.0 over the workload frames (r10)
===================================================

Run r10 is a clean ``make signoff`` of release 1.0's commit 72737dd with
the locked limits that take power and static IR drop over the sustained
workload's frames alone, from the bench's ``workload_from_ns`` to its
``workload_to_ns``. The sign-off command's power check counted the
activity of the 20 frames and left out the configuration before them::

    PASS  power        5 of 5 items passed, 683 s
            note: activity is counted from 137183 to 552791 ns of the run's 624074
    PASS  ir           2 of 2 items passed, 843 s

At the typical corner this gives 58.25 mW, where release-4 recorded
39.65 mW over the whole run of 624,074 ns. The static drop stays far inside
the specification's 3% per rail.

======================  ===================  ==============
figure                  release-4 (whole)    r10 (frames)
======================  ===================  ==============
window (ns)             624,074              415,608
power_mw                39.65                58.25
internal, switching     not kept             47.25, 10.98
leakage                 not kept             0.01
clock, sequential       not kept             11.81, 14.10
combinational, macro    not kept             8.08, 24.26
static drop VDD, VSS    0.027%, 0.034%       0.031%, 0.035%
======================  ===================  ==============

By cell class
-------------

``make power-breakdown`` (``scripts/power_breakdown.py``) sums the
instance table of the power check (``power/instances.tsv``) by class and by
unit, taking the classes from the final netlist and the kit's Liberty
files. It fails when the table is absent, a column is missing, a row does
not parse, or its sum is more than 0.5% from ``power_mw``, and ``make power-breakdown-test``
shows it refusing a truncated table, a short one and one without
``total_w`` (in ``tests/cases/``). On r10 the
195,951 instances sum to 58.247 mW against 58.247 mW reported. Its classes
match the power check's groups exactly: SRAMs are the macro group,
registers the sequential group, clock buffers and clock gates the clock
group (11.81 mW), and the rest the combinational group.

==================================  =======  =====  =====  =======
class                               cells    mW     %      uW each
==================================  =======  =====  =====  =======
SRAMs                                     8  24.26   41.7
   u_phase.u_macro                        1   5.33    9.2
   u_param_lo.u_macro                     1   4.38    7.5
   u_param_hi.u_macro                     1   4.38    7.5
   u_table_o0.u_macro                     1   2.05    3.5
   u_table_o1.u_macro                     1   2.05    3.5
   u_table_e1.u_macro                     1   2.05    3.5
   u_table_e0.u_macro                     1   2.05    3.5
   u_delay.u_macro                        1   1.97    3.4
registers                             4,678  14.10   24.2      3.0
clock buffers                         1,624  11.66   20.0
   sg13g2_buf_16                        985   8.19   14.1
   sg13g2_buf_4                         631   3.37    5.8
   sg13g2_buf_8                           8   0.10    0.2
clock gates                              63   0.15    0.3
data buffers and hold cells           6,529   3.46    5.9
   sg13g2_buf_1                       3,324   1.45    2.5
   sg13g2_buf_2                       1,141   0.91    1.6
   sg13g2_buf_4                         543   0.65    1.1
   sg13g2_dlygate4sd3_1               1,425   0.36    0.6
   sg13g2_buf_8                          95   0.08    0.1
   sg13g2_buf_16                          1   0.00    0.0
antenna diodes, tie and fill cells  160,349   0.00    0.0
other logic                          22,700   4.62    7.9
total                               195,951  58.25  100.0
==================================  =======  =====  =====  =======

A clock buffer is a buffer whose input is reached from a clock port through
buffers and clock gates. By that rule the port buffer ``wire19632``
(``sg13g2_buf_16``, 0.04 mW), which the layout flow put on ``core_clk``
ahead of the tree's root, counts as a clock buffer, as it does in the power
check's clock group. Counted as a data buffer by its name instead, it gives
the other split of the same cells: 1,623 clock buffers at 11.63 mW with 984
of ``sg13g2_buf_16``, and 6,530 data buffers and hold cells at 3.50 mW.
The 4,487 tie cells, 56 antenna diodes and the fill cells (rows by master
left out here) draw 0.26 uW in all.

By unit
-------

A cell belongs to the top-level instance that begins its name. Cells that
synthesis and the layout flow named after no instance (22,700 logic cells,
and the buffers and hold cells) take the unit of the named nets and cells
around them, over nets of up to 64 loads and not over clock nets. The
clock tree is every clock buffer and the antenna diodes on clock nets. Each
SRAM wrapper's unit holds its macro.

======================  =======  =====  ====  =====  ========  ===========
unit                    cells    mW     %     flops  flops mW  uW per flop
======================  =======  =====  ====  =====  ========  ===========
u_lane                   12,986  13.29  22.8  1,346      8.60          6.4
clock tree                1,630  11.66  20.0      0      0.00
u_phase                     682   5.73   9.8     33      0.22          6.6
u_param_lo                  714   5.11   8.8     65      0.51          7.8
u_param_hi                  744   5.05   8.7     65      0.48          7.3
u_table_o1                  631   2.71   4.7     65      0.30          4.7
u_table_o0                  865   2.67   4.6     65      0.28          4.4
u_table_e0                  693   2.54   4.4     65      0.29          4.5
u_table_e1                  892   2.52   4.3     65      0.25          3.9
u_delay                     903   2.36   4.1     33      0.12          3.5
u_decimator               5,216   2.27   3.9    452      1.49          3.3
u_config                  6,341   1.10   1.9  1,009      0.77          0.8
u_mixbus                  3,878   0.80   1.4    542      0.44          0.8
u_outbuf                  2,628   0.19   0.3    560      0.13          0.2
u_sequencer                 219   0.15   0.3     43      0.12          2.8
u_ahb                     1,055   0.06   0.1    256      0.06          0.2
======================  =======  =====  ====  =====  ========  ===========

The seven reset synchronizers (68 cells, 14 flops) take 0.04 mW together,
and the 155,806 fill cells nothing.

What it shows
-------------

During the frames the SRAMs take 42% of the block's power. The two-port
phase SRAM, read and written for every voice, is the largest at 5.33 mW,
each parameter page takes 4.38 mW and each of the four table SRAMs
2.05 mW. The lane's 1,346 flops switch with
each voice and take 6.4 uW each, 61% of all register power, while the
configuration's 1,009 flops, mostly behind clock gates, take 0.8 uW each. The clock tree costs 11.66 mW, of which the 985
``sg13g2_buf_16`` take 8.19 mW, and the 63 clock gates only 0.15 mW.
Logic outside registers and buffers is 4.62 mW (8%).

Against the whole run the SRAMs gain most (13.09 to 24.26 mW), since the
configuration before the frames leaves them idle. The configuration unit
alone draws the same in both (1.12 and 1.10 mW). That comparison rests on
release-1's build (``scripts/power_breakdown.py --run`` with two runs), the
one whole-run instance table that was kept, so its cell counts differ from
r10's by 16 hold cells and 30 antenna diodes.

==============================  ==============  ============
class                           release-1 (mW)  r10 (mW)
==============================  ==============  ============
SRAMs                           13.09           24.26
registers                       10.76           14.10
clock buffers                   9.72            11.66
clock gates                     0.13            0.15
data buffers and hold cells     2.59            3.46
other logic                     3.38            4.62
total                           39.68           58.25
==============================  ==============  ============

Open
----

The sign-off of r10 failed only its record check, because
``runs/signoff.csv`` still holds release-4's whole-run power::

    fail power_mw: 58.247, recorded as 39.651 (within 0.793)

The figure must be recorded again with the locked window. The power is at
the typical corner without glitches, as the power check computes it. The
unit of an unnamed cell follows its neighbours, so a buffer between two
units can fall to either of them; the registers, the SRAMs and the class
totals do not depend on that rule. The comparison of 1.0 with 1.1 has not
been run, since 1.1 has no build yet.
