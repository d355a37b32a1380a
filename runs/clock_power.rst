Clock tree power
================

Release 1.0's tree was built with ``sg13g2_buf_16`` as root, branch and
repeater buffer, a repeater every 100 um, and ``sg13g2_buf_4`` leaves. On
run r10's clock-tree database (a clean rebuild of release 1.0) the tree held
985 ``buf_16``, 631 ``buf_4``, 8 ``buf_8`` and 63 clock gates. Split by
driver, the ``buf_16`` branches and repeaters drew 7.30 mW and the tree
builder's own ``buf_16`` delay buffers 1.56 mW, 60% of the tree's
14.78 mW; the 385 leaf buffers drew 3.24 mW, most of it the switching of
the register clock pins they drive, and the balancing ``buf_4`` 1.00 mW.

Each trial below rebuilt the tree with ``flow/cts.tcl`` from run r10's
placed database, with one change to the tree builder's options, and was
read with ``scripts/clock_power.tcl``: typical corner, placement
parasitics, the tool's default data activity. Only the clock figure
compares between trees; sign-off measured 11.81 mW for this tree over the
workload, about 0.8 of the estimate. Timing, skew and slew are the clock-tree
stage's own report at the slow corner (placement parasitics, after hold
repair).

=========  ===========================================  =========  ==========  ===========  ==========  ==========
trial      change against release 1.0's tree              clock mW   core skew   clock slew   setup WNS   hold slow
                                                                     with SRAMs
=========  ===========================================  =========  ==========  ===========  ==========  ==========
tree-base  none                                           14.78      0.424       0.240        +0.223      +0.144
tree-1     repeaters every 200 um                         13.50      0.383       0.276        +0.411      +0.183
tree-2     no ``buf_16`` in the buffer list                12.98      0.353       0.240        +0.120      +0.185
tree-3     200 um, ``buf_8`` as tree buffer                13.50      0.385       0.293        +0.409      +0.127
tree-5     200 um, ``buf_8`` as root, tree and list top    9.97       0.411       0.247        +0.408      +0.073
tree-6     as tree-5 with ``buf_4`` as tree buffer         9.92       0.400       0.222        +0.188      +0.118
tree-7     tree-5 with ``buf_2`` leaves and balancing      9.49       0.385       0.224        +0.359      +0.134
tree-8     tree-5 with ``repair_timing -recover_power``    9.97       0.411       0.247        +0.265      -0.014 fast
tree-9     tree-5 with ``buf_2`` leaves                    9.60       0.418       0.229        +0.331      +0.136
=========  ===========================================  =========  ==========  ===========  ==========  ==========

Tree-2 showed that the tree builder
takes its branch buffers from the root buffer unless a tree buffer is given:
490 ``buf_16`` stayed. Tree-4 (tree-3 with two levels of sink clustering)
built exactly tree-3's tree and is left out. In tree-7 the ``buf_2``
balancing cells needed 601 cells for 354, and core register skew rose from
0.20 to 0.34 ns, for 0.11 mW against tree-9. Tree-8 left the
combinational power unchanged at the default activity and broke fast hold
by 14 ps, so power recovery by resizing was dropped at this stage.

Tree-9 is the flow's tree from here on: ``buf_8`` root, branches and
repeaters every 200 um on the Metal4 and Metal5 trunks, ``buf_2`` leaves of
at most 8 sinks, ``buf_4`` balancing. It keeps the leaf fanout at 8 and
cuts the tree's estimated power by 35% (14.78 to 9.60 mW), with skew and
slew inside their limits. Its composition::

    sg13g2_buf_8     clkbuf     n=  548  tot 3.48 mW
    sg13g2_buf_2     leaf       n=  382  tot 2.57 mW
    sg13g2_buf_4     clkdelay   n=  385  tot 1.32 mW
    sg13g2_buf_8     delaybuf   n=   75  tot 0.81 mW
    sg13g2_buf_16    clkbuf     n=    5  tot 0.23 mW   (slew swaps)

The routed result and the sign-off power are in the release-1.1 record.

With the RTL's finer clock gating
---------------------------------

Run trial-1 (a whole ``make signoff`` of commit b387989: tree-9's options
and the RTL with 125 clock gates) drew 53.41 mW over the workload, against
58.25 mW for run r10. Split by class from the two runs' instance tables:

===========================  ================  ================  ========
class                        r10 (mW, cells)   trial-1            change
===========================  ================  ================  ========
clock buffers                11.81 (1,793)     9.23 (2,091)      -2.59
registers                    14.10 (4,678)     11.06 (4,779)     -3.04
clock gates                  0.15 (63)         0.30 (125)        +0.15
data buffers and hold cells  3.31 (6,360)      3.86 (6,847)      +0.55
other logic                  4.62              4.70              +0.09
SRAMs                        24.26             24.26             0.00
total                        58.25             53.41             -4.84
===========================  ================  ================  ========

(Here every cell named by the tree builder or the flow's tree steps counts
as a clock buffer, which puts the tree's root repeater there too.) Each
of the 62 new gated nets got a tree of its own, and the tree builder took
their leaves from the tree buffer: 805 ``buf_8`` leaves under the gates drew
2.84 mW. It also gave the roots of four gated trees 16 loads, which failed
sign-off's fanout limit of 8 on clock nets in trial-1. The flow now splits such
loads behind ``buf_8`` buffers (tree-10, the same tree otherwise: setup
+0.236 ns, skew 0.415 ns with the SRAMs).

Tree-11 then made every ``buf_8`` that drives only register or gate clock
pins a ``buf_2``, and the tree builder's delay buffers ``buf_4`` (1,022
cells), with the slew walk making 47 of them stronger again. The tree's
estimate fell from 12.05 to 9.28 mW, but core skew rose to 0.691 ns, over
the 0.6 ns limit: the slower leaves spread the register arrivals from 3.92
to 4.61 ns, and eight balancing walks did not converge to the 99th
percentile target of 4.46 ns. The change was not kept.
