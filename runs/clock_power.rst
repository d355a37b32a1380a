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
