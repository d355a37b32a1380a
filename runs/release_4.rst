Release 1.0 sign-off (release-4)
================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
72594db, beside the locked limits, with an empty home directory and
``THREADS=8``. It rebuilt the cases, the netlist, every layout stage with
the clock trunks routed first and the ECO stage repairing timing only, the
hand-off views, then ran the sign-off command, the project's own checks,
the read-back of the views and the tables of the integration notes. It
took 79 minutes, of which 43 were the DRC deck. The sign-off command wrote
``runs/signoff.csv``.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 96 s
    PASS  slack        39 of 39 items passed, 96 s
    PASS  clocks       22 of 22 items passed, 220 s
    PASS  lvs          13 of 13 items passed, 873 s
    PASS  drc          3 of 3 items passed, 2603 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=4.3722e+06 core_area_um2=4.1172e+06 cell_area_um2=6.6335e+05 wire_length_um=2.5347e+06 power_mw=39.651 period_ns=10 setup_slack_ns=0.77753 hold_slack_ns=0.078343 ...
    SIGNOFF PASS dockage_wto: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path runs from ``u_config.command_address[2]`` to the
parameter clock gate (+0.778 ns at the slow corner), and the worst hold is
at a table SRAM address input (``u_table_e1.u_macro/A_ADDR[8]``, +0.078 ns
at the fast corner, +0.297 ns at the slow one).

Own checks and views
--------------------

::

    reset_xcheck: PASS no unknown output after reset, 30 samples
    scan_shift_sim: PASS all chains shift, 4678 flops
    core_clk late latency over 4373 sinks: 3.370 ns ... to 3.888 ns ..., skew 0.518 ns
    clock slew: 8067 pins, worst 0.205 ns
    clock_checks func slow: PASS
    clock_layers: PASS every trunk net on Metal4 and Metal5 at double width
    710 trunk nets, 980 leaf nets, 0 pin access jogs of 2 um or less below Metal4
    gds_checks: PASS
    utilization 52.02 %
    views_readback: PASS
    views_compare: PASS 1166 arcs of 2 corners compared, table in build/readback/liberty_vs_flat.rst

The views' own timing gave +0.595 ns setup and +0.046 ns hold at fast in
the functional mode. Against release-1 the routing stage now puts no trunk
wire below Metal4 (830 segments before), the clock slew at the slow corner
fell from 0.241 to 0.205 ns, and the sign-off hold at fast rose from
+0.032 to +0.078 ns with 15 hold cells from the ECO stage.

The release bars
----------------

``signoff run signoff/dockage_wto.toml --release -j 8`` was then run on the
same build, with its own output folder. It took 14 minutes and gave SIGNOFF
PASS, with the record check comparing the run's figures with the
``runs/signoff.csv`` that the whole run had written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 802 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dockage_wto: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole run's DRC had run the kit's extra rules too (2603 s), and they
passed there.
