Whole sign-off with the ECO stage (release-3)
=============================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
0ca2f08, beside the locked limits, with an empty home directory and
``THREADS=8``. The ECO stage was on. The run took 80 minutes, of which 42
were the DRC deck. The sign-off command failed one check::

    FAIL  electrical   17 of 19 items passed, 137 s
            fail slew/func/slow_1p08V_125C: 9 pins over; worst ANTENNA_47/A 0.8419 ns (at most 0.8), place16283/A 0.8419 ns (at most 0.8)
    PASS  slack        39 of 39 items passed, 139 s
    PASS  drc          3 of 3 items passed, 2527 s
    figures: ... power_mw=39.652 period_ns=10 setup_slack_ns=0.77698 hold_slack_ns=0.077978 ...
    SIGNOFF FAIL dockage_wto (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed, the clock-layer report and the read-back of the
views among them. The ECO stage took the sign-off hold from +0.040 ns
(release-2) to +0.078 ns, and the views' own hold at fast from -0.004 to
+0.046 ns.

The nine pins are on one net. The ECO stage's first slew and fanout repair
counts antenna diodes as fanout, which the sign-off command does not, and
split a net that had five diodes with a buffer (``fanout21499``). That
buffer then drove the long wire to ``place16283`` and the diodes at
0.87 ns, as the ECO stage's own report showed::

    ANTENNA_47/A                            0.80    0.87   -0.07 (VIOLATED)
    place16283/A                            0.80    0.87   -0.07 (VIOLATED)
    fanout21499/X                           0.80    0.86   -0.06 (VIOLATED)

A second slew repair after hold repair was tried on the routed database of
release-3 and did not help: the new net had no extracted parasitics in the
ECO session, and its estimate stayed under the limit. Slew and capacitance
are repaired before routing and met sign-off in release-2, so the ECO stage
now repairs setup and hold only (commit 72594db), and release-4 is the run
of that flow.
