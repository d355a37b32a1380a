Routing: slew after extraction
==============================

The routing stage takes the clock-tree database to global route, repairs
slew and hold there, adds antenna diodes, routes in detail and places fill.
Its figures come from parasitics extracted with the kit's rules, with
capacitance scaled by 1.12 and 0.88 at the slow and fast corners, which is
how sign-off extracts. Each run below routed cleanly (no global-route
overflow, no router markers, no antenna violation at the end); they
differed in what the extraction then showed.

The first routed run (route-1) had data pins up to 0.93 ns against the
0.8 ns limit, and SRAM address pins over the SRAM's own 0.6 ns::

    place16462/A                            0.80    0.93   -0.13 (VIOLATED)
    u_table_o1.u_macro/A_ADDR[6]            0.60    0.68   -0.08 (VIOLATED)

Its clock figures were also wrong, because the balancing buffers and their
nets shared names (``clkdelay20617``), so the reader took a net's internal
node for an instance pin::

    [WARNING STA-1652] .../slow.spef line 1407604, pin clkdelay20617:8 not found.

The nets are now named apart. Repairing slew at global route as well did
not clear the violations. A fit of the extracted parasitics over 4,000
routed nets showed why: the platform's per-layer figures, which global
route and its repair use, are far from the extraction's.

==========  ==========================  ===========================
layer       platform (ohm/um, fF/um)    extracted (ohm/um, fF/um)
==========  ==========================  ===========================
Metal2      2.54, 0.169                 0.44, 0.138
Metal3      1.54, 0.183                 0.44, 0.153
Metal4      0.63, 0.166                 0.44, 0.131
Metal5      0.68, 0.086                 0.44, 0.183
via         2 ohm                       20 ohm
==========  ==========================  ===========================

Metal5, which carries the long buses over the SRAMs, has twice the
capacitance that the estimate gave it. ``flow/layer_rc.tcl`` now holds the
fitted figures with the corner spread, and the clock-tree and routing
stages read it. With it, the remaining violations were long Metal5 nets
driven by hold delay cells, which hold repair puts at the driver::

    hold21126/X   sg13g2_dlygate4sd3_1   540 um, 513 um of it on Metal5   0.96 ns

Slew is now repaired again after hold, at the clock tree and at global
route, with a 35% margin at global route (a long Metal5 net extracted with
up to 60% more slew than its global-route estimate).

An ECO round on route-4 (``flow/eco.tcl``, run eco-1) cleared its last
slew violation, but its detailed route moved clock wires as well: core
skew rose from 0.31 to 0.38 ns (0.61 ns with the SRAMs), and hold at the
fast corner fell to -0.018 ns. Route-5 needs no ECO, so the final views
come from the routing stage.

==========================  =======  =======  =======  =======  =======
extracted figures           route-1  route-2  route-3  route-4  route-5
==========================  =======  =======  =======  =======  =======
setup, slow (ns)            0.596    0.583    0.561    0.701    0.701
hold, slow (ns)             0.022    0.037    0.200    0.229    0.230
hold, fast (ns)             -0.030   -0.031   -0.022   0.021    0.019
core register skew (ns)     0.313    0.230    0.261    0.306    0.306
core skew with SRAMs (ns)   0.703    0.461    0.514    0.469    0.469
worst clock slew (ns)       0.417    0.231    0.230    0.231    0.231
pins over a slew limit      24       38       34       3        0
least slew slack (ns)       -0.13    -0.26    -0.16    -0.04    0.01
==========================  =======  =======  =======  =======  =======

Route-1 was timed with the name clash above. Route-2 added the separate
names, the stronger driver for long clock leaves and repair at global
route; route-3 the fitted parasitics; route-4 their corner spread and the
35% margin; route-5 the slew repair after hold. All five started from the
placed database of place-10, and route-1 and route-2 are the layouts of
the record *First routed layouts*.

Sign-off's own timing checks on route-5 (``--only
parasitics,corners,slack,clocks,electrical``) gave a setup slack of
0.804 ns, a hold slack of 0.072 ns at the fast corner, a register skew of
0.289 ns, 78 ps of clock slew at the typical corner, and 0.089 ns of port
skew. They found no slack or electrical violation. Fanout over 8 is
reported on three nets, each only because of antenna diodes, which
sign-off does not count.
