Clock tree: SRAM clocks and skew
================================

The first tree was built by ``clock_tree_synthesis`` alone on the placed
database (NUM_BUSES = 10, 63 clock gates), with clusters of 8 sinks and a
buffer every 100 um. Timing used placement parasitics at the slow corner.

Three faults showed. The tree builder puts the SRAM clock pins into one
group with the clock gates, and gives that group the insertion delay of the
gates' subtrees. Each SRAM clock therefore came through a chain of eleven
delay buffers and arrived last::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 65 sinks.
         ...
    0.041    0.042    0.231    2.980 ^ delaybuf_1_core_clk/X (sg13g2_buf_16)
                      0.058    0.010    2.990 ^ u_param_hi.u_macro/A_CLK

The tree builder also moved every clock gate to the centre of its
registers, up to 690 um from its enable logic, which left enable nets with
2.0 ns of slew. And the ungated registers (238 of them, spread over the
whole core) got a sparse subtree that joined leaf buffers to branch points
up to a millimetre away, with 0.43 ns of slew at the far end.

The audio tree had a second cause of its own: placement had pulled the
four audio-domain reset synchronizer flops to the west edge, next to the
reset pins, so the 54-register audio tree spanned the die.

``flow/cts.tcl`` now does the following:

* moves a register of ``hclk`` or ``aud_clk`` that lies more than 1 mm from
  the rest of its domain to the domain's centre before the tree is built;
* takes the SRAM clock pins off the net before the tree is built;
* makes the driver of a clock net with more than 0.25 ns of slew stronger
  (one net, ``buf_4`` to ``buf_8``);
* balances each tree from the top down to the 99th percentile of its
  register arrivals, with one ``buf_4`` at the input of each branch whose
  latest sink is more than 0.1 ns early, in repeated walks with a fixed
  target (a moving target chased itself to 4.3 ns of latency in a trial);
* hangs each SRAM back on its own ``buf_8``, fed from the ungated branch
  whose arrival plus the new buffer comes nearest to 0.38 ns before the
  latest register, inside a window planned 0.15 ns short of the 0.6 ns
  limit;
* puts the double-width, double-spacing rule on every clock net that drives
  no register, then runs ``repair_design`` for the moved clock gates.

A trial of ``repair_clock_nets -max_wire_length 300`` for the long leaf
wires inserted 65 buffers in 28 nets and added 1.3 ns to the latency of the
whole balanced tree, so it was dropped for the driver change above.

====================================  ==============  ==============
slow corner, placement parasitics     stock tree      final tree
====================================  ==============  ==============
core register arrivals (ns)           3.22 to 4.00    3.87 to 4.03
core register skew (ns)               0.79            0.16
SRAM clock arrivals (ns)              3.57 to 3.94    3.69 to 3.81
core skew with the SRAMs (ns)         0.79            0.34
``aud_clk`` skew (ns)                 0.63            0.04
worst clock slew (ns)                 0.50            0.22
table SRAM read slack (ns)            0.66 to 0.83    0.79 to 0.90
SRAM input hold, slow / fast (ns)     -1.16 / -0.54   -0.98 / -0.43
enable slew at moved clock gates      2.01            below 0.8
====================================  ==============  ==============

The columns used different wire parasitics, so their latencies differ by
about 0.4 ns: in the first the arrivals were read with the platform's and
the slacks with Metal4 and Metal5 estimates for the clock wires, and the
second used the fitted ones of the routing record throughout. The balancing added about 230 ``buf_4`` in the core
tree and 55 in the ``hclk`` tree, and hold repair 1,107 cells. After
routing and extraction the core registers spread over 0.31 ns and 0.47 ns
with the SRAMs (see the routing record).
