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
either trial layout.

Trunks routed first
-------------------

Three trials started from the global route of release-1's clock-tree
database (the routing stage up to detailed routing, THREADS=8) and were
judged with the clock-layer report on the routed database.

The first routed the 710 trunks alone. Every other net was set aside as a
special net without guides, which the router skips, so every track was
free. The router still used Metal2 and Metal3 at the pins, and the report
failed on 804 segments of 392 trunks (390 of them under 3 um, 64 over
8 um). The jogs are therefore the router's own choice of the cheaper path
and not a sign of congestion::

    FAIL clknet_3_3_0_u_param_hi.capture_clk: 131.04 um on Metal3 at (2203.20, 164.64)
    FAIL clkdelay_net19622: 5.76 um on Metal3 at (2298.24, 429.66)

The second routed the trunks alone with Metal4 as the lowest routing
layer. The router then reaches each pin by a via stack from Metal1 to
Metal4, and no wire is left below Metal4::

    Total wire length on LAYER Metal2 = 0 um.
    Total wire length on LAYER Metal3 = 0 um.
    Total wire length on LAYER Metal4 = 27260 um.
    Total wire length on LAYER Metal5 = 64611 um.
    clock_layers: PASS every trunk net on Metal4 and Metal5 at double width

The third routed the signal nets around those trunks. The router routes a
net with a non-default rule again at every call, so the trunks were held
as special wiring for the signal route, their Metal4 and Metal5 shapes grown
by the rule's extra spacing (0.21 um a side) so that signal wires keep
double spacing, and their own wires went back afterwards. The signal route
converged to 0 violations in five passes (9,148, 2,088, 1,575, 32, 0), and
the report passed on all 710 trunks of the whole routed database.

Three faults of the trials shaped the flow. The router keeps the design
that it read at its first call in a session, so the trunk route, each
repair round and the signal route run in sessions of their own; a
`pin_access` call before the signal route had left the held trunks unseen
and 416 violations that never cleared. The router crashes while it writes
access points for pins of special nets, so the held trunks' pins are
disconnected during the signal route, and the trunk route takes the access
points stored by the global routing stage. Where a pin lies off the Metal4
track, its via stack lands beside the double-width wire and leaves a notch
that the router's own passes let through: the router's checker found 35
such notches on trunks of the third trial, and filling each (at least the
layer's width either way) cleared them in one round. Five trunks of the
third trial broke antenna rules, which the signal route's antenna rounds do
not see while the trunks are held, so the trunks get their own antenna
check and repair before the signal route.

=============================  =========  ===========  ===========  ===========
figure                         release-1  trunks       trunks on    signals
                                          alone        Metal4-5     around them
=============================  =========  ===========  ===========  ===========
failing segments               830        804          0            0
trunks failing                 403        392          0            0
longest (um)                   80.64      131.04       -            -
router violations              0          0            0            0
checker notches on trunks      0          -            35           35
=============================  =========  ===========  ===========  ===========

The flow from commit 0781cd7 routes the trunks this way (``flow/route.tcl``,
``route_trunks.tcl``, ``trunk_antennas.tcl``, ``trunk_notches.tcl``,
``route_signals.tcl``, with the steps in ``flow/clock_trunks.tcl``). Timing,
antennas and the sign-off DRC of the third trial were not measured; the
whole run that followed measures them.
