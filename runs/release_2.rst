Whole sign-off with the trunks routed first (release-2)
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
d559228, placed beside the locked limits, with an empty home directory and
``THREADS=8``. It was the first whole run of the flow that routes the clock
trunks before the signal nets (*Clock trunks below Metal4*, section
*Trunks routed first*). The ECO stage was still off. The run took 73
minutes, of which 44 were the DRC deck.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 144 s
    PASS  clocks       22 of 22 items passed, 239 s
    PASS  lvs          13 of 13 items passed, 837 s
    PASS  drc          3 of 3 items passed, 2623 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=4.3722e+06 ... cell_area_um2=6.6308e+05 power_mw=39.646 period_ns=10 setup_slack_ns=0.77768 hold_slack_ns=0.039967 ...
    SIGNOFF PASS dockage_wto: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

::

    clock_layers: PASS every trunk net on Metal4 and Metal5 at double width
    710 trunk nets, 980 leaf nets, 0 pin access jogs of 2 um or less below Metal4
    core_clk late latency over 4373 sinks: 3.371 ns ... to 3.888 ns ..., skew 0.517 ns
    clock slew: 8067 pins, worst 0.205 ns
    scan_shift_sim: PASS all chains shift, 4678 flops
    utilization: PASS within 0.5 points of 52.0 %

Every own check passed. ``make check-views`` also passed, but the views'
own timing (OpenSTA on the netlist, the view SPEF and the SDC) gave
-0.004 ns of hold at the fast corner, at an input of the table SRAM
``u_table_e0``, where the sign-off command measured +0.040 ns. The flow's
extraction after routing showed the same -0.004 ns. A chip that times the
block flat from the views would have seen that miss, so the ECO stage was
tried on a routed database of the same flow: 17 hold buffers took the fast
hold to +0.046 ns and the slow hold from +0.161 to +0.264 ns (flow figures),
with setup unchanged at +0.595 ns, 0 router and antenna violations, and the
clock-layer report passing. The ECO stage has been on by default since
commit 0ca2f08, and release-3 is the run of that flow.
