Clock tree of release 2.0 (runs tree-20 to tree-22)
====================================================

The baseline's clock tree (run base-2) spends 9.08 mW in its buffers and
0.30 mW in its gates at sign-off. Its gated trees end on 810 ``buf_8``
leaves, the tree builder's delay buffers are ``buf_8`` and the flow's own
balancing cells ``buf_4``. The restated budget (Power budget of release 2.0,
restated) prices the weaker cells at 1.49 mW for leaves and balancing cells
and up to 0.78 mW for the delay cells, but only as swaps on a tree balanced
for the old cells. This record finds where the ``buf_8`` leaves come from,
and builds the tree from the weaker cells.

Every run below started from the same placement: the release 2.0 source at
commit ec5d8d8 through the flow's placement stage, before the spare groups
at the west and east ends were added. Each ran the clock-tree stage
(``flow/cts.tcl``) at three or four threads beside the others.

Where the ``buf_8`` leaves come from
------------------------------------

A census of the tree straight after ``clock_tree_synthesis`` (run tree-20,
probe) showed that the leaves are already ``buf_8`` there, before any of the
flow's own steps::

    inner clkbuf   sg13g2_buf_8  339     leaf clkbuf_leaf  sg13g2_buf_2  123
    inner delaybuf sg13g2_buf_8  101     leaf clkbuf       sg13g2_buf_8  898

Only 123 leaves are the builder's clustering buffers (``clkbuf_leaf_*``,
the ``buf_2`` that the stage asks for). The other 898 are branch-point
buffers of the builder's H-tree (``clkbuf_<level>_<index>__f_*``), which in
a gated tree of few levels drive a cluster of registers themselves. The
flow's slew walk, which strengthens a driver whose net passes 0.25 ns,
changed 10 of them. Neither ``-sink_buffer_max_cap_derate`` (0.05, 0.15)
nor ``buf_2`` in ``-buf_list`` changed a single leaf, and ``-tree_buf
sg13g2_buf_4`` changed 93 (run tree-21, probes). With ``-root_buf
sg13g2_buf_4`` every branch-point buffer, leaf and delay buffer came out
``buf_4``, so the builder takes its root buffer for every branch point
below a gate. The cause is therefore the stage's ``-root_buf sg13g2_buf_8``.

Probes that were stopped
------------------------

Run tree-20 swapped the built tree's leaves to ``buf_4`` and its delay
buffers to ``buf_2`` after the builder and before the flow's balancing. The
gated trees then arrived up to 0.6 ns later than the builder had balanced
them, eight rounds of balancing did not converge, and the stage ended with
0.875 ns of register skew (leaves ``buf_4``, branches ``buf_8``) and 0.705
ns (``buf_2`` leaves, ``buf_4`` branches). Run tree-21 gave the builder
``buf_4`` or ``buf_2`` in its list with a ``buf_8`` root, and its leaves
stayed ``buf_8``. These seven runs were stopped at the start of global
routing, before any repair, and are not ranked.

Trials
------

The stage now gives the builder one cell for its root, branches, clustering
and delay buffers, and the flow's balancing its own delay cell. The slew
walk then strengthens a driver whose net passes 0.25 ns at the slow corner
(20 drivers in trial tree-22-1: 14 ``buf_4`` to ``buf_8``, 6 ``buf_8`` to
``buf_16``, all on trunks). Each trial ran the clock-tree stage and the
route stage's global route with its repair and hold repair
(``ROUTE_STOP=global``), and was ranked there. The baseline's figures are
those of the same stages on the same placement with release 1.1's tree.

=================================  ===========  ===========  ===========  ==============
figure at global route, repaired   baseline     tree-22-1    tree-22-2    tree-22-3
=================================  ===========  ===========  ===========  ==============
builder's cell                     ``buf_8``    ``buf_4``    ``buf_4``    ``buf_2``
balancing cell                     ``buf_4``    ``buf_2``    ``buf_4``    ``buf_2``
clock cells ``buf_2``              119          665          0            (not reached)
clock cells ``buf_4``              370          1,455        1,934
clock cells ``buf_8``              1,378        24           24
clock cells ``buf_16``             6            8            8
clock gates                        125          125          125
core_clk register arrivals, slow   4.018-4.349  4.839-5.206  4.855-5.213  4.783-5.848 (CTS)
skew with the SRAMs, slow          0.582 ns     0.532 ns     0.508 ns     1.066 ns (CTS)
latency spread with SRAMs, fast    (not read)   1.57-2.02    1.57-2.02
clock slew, slow                   0.343 ns     0.265 ns     0.267 ns     0.306 ns (CTS)
hold, fast                         +0.079 ns    +0.074 ns    +0.076 ns
setup, slow                        +0.024 ns    -0.000 ns    +0.005 ns    -0.923 ns
hold cells, CTS + global route     1,242 + 574  1,368 + 752  1,368 + 586
tree and gates, estimate / 1.02    9.38 mW      6.87 mW      7.15 mW
design, estimate                   54.07 mW     51.62 mW     51.76 mW
utilization                        52.27%       52.08%       52.07%
=================================  ===========  ===========  ===========  ==============

The estimate is ``scripts/budget_estimate.tcl`` on the global-route
database (typical Liberty, placement parasitics, the workload activity of
release 1.2's sign-off, whose netlist names equal this source's), summed
over every buffer, inverter and gate that drives a clock net and divided by
the calibration of 1.02 found on base-2. On the baseline's database it gives
9.38 mW, the sign-off figure of base-2's clock buffers and gates. The fast
spread is ``report_clock_latency -scenes fast``, which sets the earliest
early arrival against the latest late one, so it is wider than the skew
that sign-off reads. Trial tree-22-3 stopped at the route stage's own bound
(setup -0.923 ns, hold -0.534 ns at global route), after its balancing
failed to converge with a 5.7 ns insertion delay.

Trial tree-22-1 saves 2.51 mW of tree and gates against the baseline and
0.28 mW against tree-22-2. It costs 304 more hold cells than the baseline
and 166 more than tree-22-2, but its whole-design estimate is still the
lowest, 0.14 mW below tree-22-2. Its skew at this stage, 0.532 ns, is 50 ps
inside the baseline's at the same stage, whose sign-off skew was 0.557 ns,
so the drift from here to sign-off leaves about 70 ps of margin. Tree-22-1
is the tree of the release (``flow/cts.tcl``: ``builder_cell``
``sg13g2_buf_4``, ``delay_cell`` ``sg13g2_buf_2``). Its insertion delay is
0.8 ns longer than the baseline's, which moves no port budget, since those
follow the built tree.

SRAM clock window
-----------------

The first release run (run release-7, commit c327aac, with the end spare
groups) built this tree with 0.423 ns of skew at the clock-tree stage and
read 0.648 ns at global route, over the 0.6 ns limit. The stage hangs each
SRAM clock on a buffer of its own, aimed 0.45 ns ahead of the latest
register, on the assumption that the tree widens by about 0.15 ns from the
placement estimate to the routed wires. From buf_4 and buf_2 the registers'
tree stretched by 0.64 ns to global route and ``u_table_e1``'s buffered
branch by 0.41 ns::

    u_table_e1.u_macro/A_CLK      4.138 ns   (clock-tree stage)
    u_table_e1.u_macro           4.550 ns   (global route, repaired)
    core_clk  registers  4.830 to  5.198 ns, skew  0.368 ns; with SRAMs  4.550 to  5.198 ns, skew  0.648 ns

Commit 4670a0a plans the window 0.35 ns wide. On release-7's placement
(run tree-23) the SRAM clocks came 0.1 ns later at the clock-tree stage and
the skew at global route fell to 0.540 ns, with setup +0.001 ns, fast hold
+0.078 ns, and the least read slack 0.548 ns (``u_table_o0``). The hold
repair put in 2,215 cells over both stages. The release run of that commit
is run release-8.

Not done: the trials ran without the end spare groups, and no trial was
extracted apart from the release runs.
