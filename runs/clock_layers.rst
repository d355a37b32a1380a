Clock trunks below Metal4
=========================

The clock-layer report of release-1 failed on 830 wire segments of 403
trunk nets that lie on Metal2 or Metal3 beyond the 2 um allowed for pin
access. The segments were sorted by whether they lie inside the net's own
global-route guide: 597 are inside it and 233 outside it (60 of those over
8 um). Three causes showed.

The guides open Metal1 to Metal3 over the whole global-route cell (7.2 um)
of each pin, and the detailed router runs on any guide layer, so it makes
its 2 to 7 um jogs there. A few trunk nets are only 3 to 5 um long (a
buffer beside the clock gate that it drives, as at ``u_ahb.address_clk``)
and are routed on Metal2 alone::

    1605600 547200 1612800 554400 Metal1 / Metal2 / Metal3
    1605600 547200 1612800 561600 Metal4          (u_config.capture_clk)

The incremental global route after repair put one trunk on a Metal3 guide
of 166 um, the only multi-cell Metal3 guide of any trunk. A global route
of the clock-tree database from scratch puts the same run on Metal5. This
is the longest segment of release-1::

    Metal3 2174400 158400 2340000 165600          (clknet_3_3_0_u_param_hi.capture_clk)
    FAIL clknet_3_3_0_u_param_hi.capture_clk: 80.64 um on Metal3 at (2253.60, 164.64)

Every call of ``detailed_route`` rips up and routes the nets with the
double-width rule again, and with that rule the router leaves the guide for
Metal3 more often. In one trial only 403 trunk wires were removed, but 656
of the 710 trunk nets came back with new wires, against 5 of 38,898 signal
nets. The antenna loop of the routing stage calls the router twice more.

Trials
------

A step after the first detailed route was tried, in two runs (layers-1 with
one pass, layers-2 with two), on the clock-tree database of release-1. It
removed the wires of every trunk net that fails the report's rule and gave
it new guides: the trunk on Metal4 and Metal5 only (a Metal3 guide moved to
Metal5), and Metal1 to Metal5 only in cells of 2.4 um at each pin. The
router then routed them again. Re-routing all 710 trunks with and without
the double-width rule was also tried once.

=============================  =========  =========  =========
figure                         release-1  layers-1   layers-2
=============================  =========  =========  =========
failing segments               830        587        547
longest (um)                   80.64      36.48      53.76
segments over 8 um             63         56         57
global-route overflow          0          0          0
router DRC, antennas           0, 0       0, 0       0, 0
slow setup (ns, flow)          +0.591     +0.600     +0.600
fast hold (ns, flow)           +0.005     +0.005     +0.005
route stage (min)              20         24         29
=============================  =========  =========  =========

Re-routing every trunk over the finished wiring left 768 failing segments
with the double-width rule (longest 34 um) and 529 without it (longest
12.5 um). Spacing the rule at the layer default on Metal1 to Metal3, where
it had none, left 809.

No trial passed, and the step was not taken into the flow: it cost 4 to 5
minutes a pass and left two thirds of the failures. Sign-off was not run on
either trial layout. The jogs that remain need the router to climb to
Metal4 within 2 um of every pin, and its guide and layer costs can't be set
from Tcl. What remains untried is to place the short trunk's buffers and
gates so that their pins line up with free Metal4 tracks, or to draw via
stacks at the trunk pins after routing.
