Release 1.1 sign-off (release-5)
================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run on a fresh clone
of commit 1f29c09 in ``/work``, beside the locked limits, with an empty
home directory. It rebuilt the netlist of the RTL with 125 clock gates,
every layout stage with the spare cells, the ``buf_8`` clock tree, the decap
before the trunks' detailed route and the ECO stage, the hand-off views
with the eight early and late timing models, then ran the sign-off command,
the project's own checks, the read-back of the views and the tables of the
integration notes. It took 139 minutes beside two other runs on the same
machine, of which the DRC deck took 60. The sign-off command wrote
``runs/signoff.csv``.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 171 s
    PASS  slack        39 of 39 items passed, 175 s
    PASS  clocks       22 of 22 items passed, 244 s
    PASS  power        5 of 5 items passed, 765 s
    PASS  ir           2 of 2 items passed, 1033 s
    PASS  lvs          13 of 13 items passed, 1201 s
    PASS  drc          3 of 3 items passed, 3612 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 53.95 (at most 49.5)
    figures: bench_frame_cycles=2048 ... synth_cells=27813 die_area_um2=4.3722e+06 core_area_um2=4.1172e+06 cell_area_um2=6.744e+05 wire_length_um=2.6751e+06 power_mw=53.95 period_ns=10 setup_slack_ns=1.026 hold_slack_ns=0.075205 ...
    SIGNOFF FAIL dockage_wto (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the power goal. The clone held the commit's empty
pending list, so the miss reads as a failure; ``signoff/pending`` now lists
it. Setup is +1.026 ns at the slow corner in the functional mode (+2.159 ns
in shift), hold +0.187 ns slow and +0.075 ns fast in both modes. Static
drop is 0.028% on VDD and 0.030% on VSS at 53.95 mW. Structure,
equivalence and LVS passed with the 44 spare groups and the 75,191 decap
cells in the layout, and DRC with the decap placed before routing. The
mutants check caught 29 of 30 and 17 of 20 in the control logic, with four
survivors listed in the README.

Own checks and views
--------------------

::

    reset_xcheck: PASS no unknown output after reset, 30 samples
    scan_shift_sim: PASS all chains shift, 4823 flops
    core_clk late latency over 4518 sinks: 3.281 ns at u_delay.u_macro/A_CLK to 3.808 ns ..., skew 0.527 ns
    clock slew: 8894 pins, worst 0.223 ns
    clock_checks func slow: PASS
    831 trunk nets, 1202 leaf nets, 0 pin access jogs of 2 um or less below Metal4
    clock_layers: PASS every trunk net on Metal4 and Metal5 at double width
    smallest spacing outside pin access: 0.422 um on Metal4 at (3015.912, 234.542), trunk clksplit_net21357 to VSS (special)
    clock_spacing: PASS every trunk shape on Metal4 and Metal5 at least twice the minimum spacing from other nets
    gds_checks: PASS
    utilization 52.29 %
    utilization: PASS on the frozen outline, at most 52.5 %
    decap 75191 cells, 2594.7 pF
    decap_count: PASS 75191 decap cells, 2594.7 pF
    views_readback func: PASS
    views_readback shift: PASS
    views_compare: PASS 5798 arcs of 12 models within 0.005 ns of flat timing, table in build/readback/liberty_vs_flat.rst
    views_latency: PASS build/final/dockage_wto.odb

``make check-floorplan`` on the same build afterwards: 44 spare groups
complete, every channel point within 155.0 um of a group, every one of the
4,823 scan flip-flops in a chain. The views' own timing gave +0.940 ns setup
and +0.050 ns hold at fast in the functional mode.

Against release 1.0 (release-4, and its rebuild r10) the power over the
workload's frames fell from 58.25 to 53.95 mW, setup rose from +0.778 to
+1.026 ns, fast hold went from +0.078 to +0.075 ns, the tree grew from 710
to 831 trunk nets with the 62 new gated nets, and utilization rose from
52.02 to 52.29% with the clock gates' logic and the spare cells, decap left
out. The power record is ``runs/power_1_1.rst``.

The release bars
----------------

``signoff run signoff/dockage_wto.toml --release -j 8 --out
build/signoff_release`` was then run on the same build, with the clone at
1f29c09 and the ``runs/signoff.csv`` that the whole run had written. It took
19 minutes and gave SIGNOFF FAIL on the power goal alone, since the release
bars allow nothing open::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1162 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 53.95 (at most 49.5)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL dockage_wto (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The whole run's DRC had run the kit's extra rules too (3612 s), and they
passed there. Neither run was repeated with the pending row that lists the
power goal; with it, the release bars still fail, because they allow no
open item.
