Whole sign-off from a clean checkout (release-1)
================================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
454d950 with an empty home directory and ``THREADS=8``. It rebuilt the
cases, the netlist, every layout stage (with the outline refitted from
route-5), the hand-off views, then ran the sign-off command and the
project's own checks. It took 88 minutes, of which 54 were the DRC deck.
The sign-off command wrote ``runs/signoff.csv``.

Sign-off
--------

::

    PASS  slack        39 of 39 items passed, 216 s
    PASS  lvs          13 of 13 items passed, 973 s
    PASS  drc          3 of 3 items passed, 3229 s
    SIGNOFF PASS dockage_wto: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which had no locked limits
beside it. Run in the repository, ``signoff run --only lock`` passed 2 of 2.
The equivalence check passed with the note that 184 of 16,350 compare
points in the decimator's multipliers rest on 20,000 random cycles rather
than a proof.

===================================  ===========================================
figure                               release-1
===================================  ===========================================
setup, func, slow                    +0.865 ns (table SRAM read capture)
setup, shift, slow                   +3.094 ns
hold, func and shift, slow           +0.291 ns
hold, func and shift, fast           +0.032 ns (``u_phase`` address)
data slew                            0 pins over, worst 0.526 ns at an SRAM address
clock slew (sign-off, typical)       82 ps
power, workload, typical             39.68 mW
static drop, VDD / VSS               0.027% / 0.034%
DRC, LVS                             0 markers, 13 of 13
===================================  ===========================================

Own checks
----------

``make -k checks`` ran after the command. All but one passed::

    reset_xcheck: PASS no unknown output after reset, 30 samples
    scan_shift_sim: PASS all chains shift, 4678 flops
    core_clk late latency over 4373 sinks: 3.382 ns at u_delay.u_macro/A_CLK to 3.897 ns at u_aud_reset_seen_core.first/CLK, skew 0.515 ns
    clock slew: 8069 pins, worst 0.241 ns
    clock_checks func slow: PASS
    710 trunk nets, 980 leaf nets, 1029 pin access jogs of 2 um or less below Metal4
    clock_layers: FAIL (830)
    TM2.bR: 0 markers
    gds_checks: PASS
    utilization 52.02 %
    utilization: PASS within 0.5 points of 52.0 %

The clock checks passed in both modes at both corners (skew 0.515 ns slow
and 0.255 ns fast, clock slew 0.241 ns and 0.162 ns). The clock-layer
report found 830 wire segments on 403 trunk nets below Metal4 and longer
than the 2 um allowed for pin access. Most are 2 to 7 um jogs on Metal2
and Metal3 at minimum width beside a buffer or clock-gate pin, where the
router found no free Metal4 track over the pin. 63 are longer than 8 um,
the longest beside the south SRAM row::

    FAIL clknet_3_3_0_u_param_hi.capture_clk: 80.64 um on Metal3 at (2253.60, 164.64)
    FAIL clknet_0_u_config.staging\[1\].u_gate.gclk: 29.76 um on Metal3 at (1045.44, 515.76)

This is the open item of the run. The long runs on Metal4 and Metal5 are
at double width (0.40 um) on every trunk net.

Outline
-------

The refitted outline landed on 52.02%: 40,151 cells of 663,252 um2 and
the macros' 1,478,595 um2 over a core of 4141.44 x 994.14 um, in a die of
4181.94 x 1045.49 um. Route-5, on the trial outline, had 662,417 um2 of
cells, so the larger core changed the cell area by 0.1%.
