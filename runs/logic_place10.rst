Logic checks on the placed database
===================================

The sign-off command's logic and gate-level checks were run on the placed
database of run place-10 (scan chains stitched, no clock tree), with a
trial configuration that differed from ``signoff/dockage_wto.toml`` only in
naming ``build/place/dockage_wto.odb`` as the layout.

The first run failed gate-level simulation of the placed netlist in every
run of the bench, from every start::

    fail final/test=workload: fails from seed1, seed2, seed3, ones:
    BENCH FAIL 1196.3 ns workload: scan_out is 021 with test_mode at 0

The bench held ``scan_out`` to 0 outside test mode, which is true of the
RTL, where the ports are tied, but not of the scan-inserted netlist, where
each ``scan_out`` follows the last flip-flop of its chain. The check was
removed from the bench and the interface description now says that
``scan_out`` carries no meaning outside shift. The same runs passed on the
synthesized netlist before and after.

===========  ====================  =====================
check        first run             after the bench fix
===========  ====================  =====================
structure    7 of 7                not rerun
equiv        6 of 6                not rerun
crossings    11 of 11              not rerun
gatesim      12 of 24              24 of 24
===========  ====================  =====================

``equiv`` compared the functional mode only (``scan_en`` and ``test_mode``
at 0), and ``crossings`` searched the functional mode, since the shift mode
only shifts the chains. These checks must be repeated on the routed layout.
