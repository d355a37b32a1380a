Power budget of release 2.0 (base-2)
====================================

Release 2.0 must bring the sign-off power over the workload frames to at
most 49.5 mW, the release 1.1 goal. The baseline (run base-2, the release
2.0 source on release 1.1's flow) draws 53.64 mW, so 4.14 mW must go, and
the plan asks for a budget of at least 4.45 mW, measured item by item on the
design before any layout trial. The SRAM accesses are all used, so the cut
falls on the registers (11.29 mW), the clock tree and gates (9.38 mW) and
the other logic, data buffers and hold cells (8.71 mW).

``make power-budget BUILD_DIR=<base-2 build> SIGNOFF_OUT=<its sign-off
folder>`` (``flow/budget.mk``) measured every line below on the baseline's
final database, on a clean clone of commit fc47873 at three threads.
``scripts/budget_export.tcl`` loads the database under the sign-off power
check's own setup (the Liberty files and SPEF named in its
``power/power.tcl``, its port loads, the workload activity of every pin over
137,183 to 552,791 ns) and writes the power of every instance, the clock
tree, the macro pins and a set of what-ifs. A what-if swaps masters or
clears the activity of some pins on the loaded design and keeps every
instance whose power moved, so its figure is the sign-off check's own for
the changed design, on the same wires. The export reproduced every one of
the 209,467 rows of the sign-off table::

    budget_export: leaf_buf4        10105 instances moved, design 52.5012 mW, clock slew up to 0.176 ns
    budget_export: register_clock    3626 instances moved, design 47.4293 mW, clock slew up to 0.172 ns
    budget_export: PASS 209467 instances, 53.6359 mW, 0 pins without workload activity, 176 s

The power check has no clock constraints, so ``scripts/budget_slew.tcl``
repeats each swap at the slow corner (slow Liberty and SPEF, the flow's
constraints, propagated clocks) and reads the clock slew and the spread of
arrivals over the core registers and the macro clock pins. On the layout as
it stands it gives ``make check-clocks``'s figures::

    budget_slew: base             clock slew up to 0.261 ns, core sinks 3.306 to 3.863 ns, skew 0.557 ns
    budget_slew: tree_combined    clock slew up to 0.292 ns, core sinks 3.283 to 3.826 ns, skew 0.542 ns

``scripts/load_probe.py`` simulates the RTL bench's workload run in a
harness that counts, over the same window, the clock edges, enabled edges
and value changes of every register group, and the address and data
toggles of every macro port while the port is idle
(``scripts/load_probe_count.sv``). ``scripts/power_budget.py`` sums the
items and counts one only where its slow-corner clock slew and skew stay
within 0.4 ns and 0.6 ns. It stops on a missing input or a row it cannot
parse, and ``make power-budget-test`` shows it refusing nine bad inputs
(``tests/cases/power_budget``).

Budget
------

====================================  =============================  =====  ===========  ==============  ==================================
item                                  change measured                cells  sign-off mW  recoverable mW  how measured
====================================  =============================  =====  ===========  ==============  ==================================
leaves of the gated trees             ``buf_8`` leaves as ``buf_4``    810         3.13            1.13  what-if; slew 0.292 ns, skew 0.585 ns
balancing cells of the tree           ``buf_4`` as ``buf_2``           367         0.87            0.35  what-if; slew 0.260 ns, skew 0.522 ns
capture registers of the macros       already gated by the read        448         2.35            0.00  sign-off table, gate rates
ungated register groups of 8 or more  gated at the probed load rate     19         0.08            0.08  probe, clock-pin what-if, gate cost
hold cells at the macro inputs        none (budgeted at zero)           36         0.04            0.00  sign-off table
delay buffers of the tree builder     ``buf_8`` as ``buf_4``           129         1.28            0.00  what-if; skew 0.836 ns, over
macro address and data while idle     held while the port is idle       11         0.24            0.04  probe, pin what-if
total                                                                                              1.61  36% of 4.45 mW
====================================  =============================  =====  ===========  ==============  ==================================

The leaves and the balancing cells changed together save 1.49 mW, with a
clock slew of 0.292 ns and a core skew of 0.542 ns at slow. Cloning the
gates (below) adds 0.56 mW within the slew limit, so the measured items
that keep every limit give at most about 2.1 mW, half of the budget.

Beyond the count, each measured alone:

=================================================  ====  ==============  ==============
change                                             mW    slow slew (ns)  slow skew (ns)
=================================================  ====  ==============  ==============
leaves as ``buf_2``                                1.65  0.554           0.675
delay buffers of the tree builder as ``buf_4``     0.55  0.261           0.836
delay buffers of the tree builder as ``buf_2``     0.78  0.365           0.899
429 branch and repeater ``buf_8`` as ``buf_4``     0.85  0.470           1.078
balancing cells removed (their whole power)        0.97
data buffers one size down                         0.16  0.261           0.557
``sdfrbpq_2`` registers as ``sdfrbpq_1``           0.04  0.261           0.557
finer enables on the gated groups (RTL)            0.97
=================================================  ====  ==============  ==============

The largest change of every item, each alone, adds up to 5.54 mW. That
reaches 4.45 mW only with tree changes that raise the skew by 0.12 to
0.52 ns or the slew over 0.4 ns, with the tree then balanced again at a
power that no trial has measured, and with RTL enables whose own logic is
not counted. **On the baseline the budget cannot be shown to reach
4.45 mW at sign-off.** What it shows is that the cut has to come from a
tree that the tree builder balances with weaker cells (leaves, delay
buffers and branches, about 3.3 mW summed one by one, if the skew can be held), the
register clock pins (6.21 mW in all, of which gating can reach only the
share in cycles that load nothing), and the lane's data path, which is
clocked in 93.9% of the cycles and loads in 89.0%.

Leaves
------

810 ``buf_8`` leaves drive only register or gate clock pins. They draw
3.13 mW: 1.87 mW internal and 1.26 mW of switching of the register clock
pins and their wires, which stays with any driver.

=====  =========  ================  =======================  ========  ===============  ============  ============
leaf   leaves mW  drivers above mW  registers and others mW  saved mW  typical slew ns  slow slew ns  slow skew ns
=====  =========  ================  =======================  ========  ===============  ============  ============
buf_4       0.92              0.18                     0.03      1.13            0.176         0.292         0.585
buf_2       1.35              0.23                     0.07      1.65            0.328         0.554         0.675
=====  =========  ================  =======================  ========  ===============  ============  ============

From the Liberty tables at each leaf's slew, load and activity the leaves
draw 1.87 mW internal as ``buf_8`` (the check's own figure), 0.94 mW as
``buf_4`` and 0.51 mW as ``buf_2``. Trial tree-11's swap to ``buf_2`` saves
1.65 mW at sign-off here, not the 2.2 mW the plan took from its estimate,
since tree-11 also changed over a thousand delay cells.

Registers
---------

The clock pins of the 4,824 registers draw 6.21 mW of their 11.29 mW (the
activity of every register clock pin cleared in one what-if). The capture
registers of the macros are already gated by the read of the cycle before
(``read_done`` in the wrappers), so their clock rates equal the read rates
(0.469 for each table macro, 0.938 for the parameter and phase macros,
0.506 for the delay line) and nothing is left to gate. The main groups over
the frames, clock rate from the sign-off activity, load and enable rates
from the probe:

================================  ====  =====  ==========  =========  ===========
group                             bits  gated  clock rate  load rate  enable rate
================================  ====  =====  ==========  =========  ===========
``u_param_lo/hi.rdata``             64  yes    0.938       0.938      0.938
``u_table_*.rdata``                 64  yes    0.469       0.465      0.469
                                                           to 0.467
``u_lane`` check pairs              38  yes    0.945       0.937      0.945
``u_lane`` stages 3 to 16         8-27  yes    0.937       0.875      0.937
                                                           to 0.938
``u_lane.valid``                    17  yes    1.000       0.195      1.000
``u_decimator.product``             42  yes    0.506       0.425      0.506
``u_decimator.accumulator``         42  yes    0.506       0.417      0.506
``u_lane.table_store[k].entry``     29  yes    0.143       0.141      0.143
================================  ====  =====  ==========  =========  ===========

The whole table of 376 groups is in the budget's output
(``build/budget/budget.rst``); 45 groups have no RTL name (the 44 spare
flops and one flop that synthesis named). Gating the ungated groups that
gain, the synchronizers left out:

===================  ======  =========  =========
registers per group  groups  registers  saving mW
===================  ======  =========  =========
1 or more                65        110      0.275
4 or more                 6         37      0.129
8 or more                 2         19      0.078
===================  ======  =========  =========

Macro inputs while idle
-----------------------

Only the table macros' address buses toggle in idle cycles (about half of
them). Holding them while the port is idle would save 0.04 mW, before the
cost of the registers or gates that hold them. The other macros' inputs do
not toggle while idle.

Cloning the gates
-----------------

A ``buf_8`` leaf draws 8.53 uW per unit of enable rate (internal power and
its input), an ``slgcp_1`` clone driving the same load 1.50 uW, and a clone
takes 2.01 uW from the ungated clock (the 22 idle gates of 125, with their
clock pins). The break-even enable rate is therefore 0.286, well below the
review's premise that a clone costs about what a leaf spends while enabled.
Thirty gates lie above it and would take 303 clones. With the buffers
between each gate and its leaves moved to the ungated clock, 22 still gain,
0.79 mW with 210 clones and 1,524 um2 net. Only 19 keep every clone's slew
within 0.4 ns at typical (``slgcp_1`` is the kit's only clock gate), which
leaves 0.56 mW with 151 clones and 1,096 um2 net, out of the about 8,600 um2
under the 52.5% ceiling. Cloning all 810 leaves would take 5,879 um2. The
wiring of the ungated clock to each clone is not counted, and cloning is not
in the budget above.

Calibration of the estimate
---------------------------

``scripts/budget_estimate.tcl`` is the clock-power estimate of
``scripts/clock_power.tcl`` with the option of the workload's activity
(``ACTIVITY``, the sign-off activity file) in place of the tool's default
on data nets and gate enables. Its ratio to the sign-off figure on this
layout:

===================  =============  ===========  =========  =====  ===========  ===================  =====
estimate / sign-off  clock buffers  clock gates  registers  SRAMs  other logic  clock tree and gates  total
===================  =============  ===========  =========  =====  ===========  ===================  =====
placement, default   1.103          1.527        2.174      0.448  3.135        1.117                1.365
placement, workload  1.021          1.009        0.967      0.997  1.026        1.020                1.000
SPEF, default        1.090          1.527        2.168      0.448  3.109        1.104                1.357
SPEF, workload       1.013          1.009        0.967      0.997  1.040        1.013                1.000
===================  =============  ===========  =========  =====  ===========  ===================  =====

A clock-tree trial's estimate at placement parasitics is divided by 1.02
when annotated with the workload activity, and by 1.12 at the default
activity. At the default activity the registers read 2.2 and the other
logic 3.1 times the sign-off figure, so only annotated estimates can judge
them. On release 1.2's layout the same ratios were 1.021 and 1.258 for
the tree (an earlier run of the same target on run release-6's database).

Run times
---------

``make power-budget`` took about 20 minutes at three threads beside other
runs::

    power-budget: export 178 s
    power-budget: slow corner 36 s
    power-budget: estimate placement_default 41 s
    load_probe: PASS 376 groups counted, 45 not found in the RTL, build 646 s, run 15 s

Not checked
-----------

The what-ifs keep the placement, routing and SPEF of the layout, while a
rebuilt tree changes wires and buffer counts. Slew and skew were read at the
slow corner in the functional mode only, against the flow's constraints,
not at the fast corner, in the shift mode or by the sign-off timing check,
and hold was not checked. The downsizing of data buffers and registers was
not timed. The enable logic of new gates and finer enables, and the
registers that would hold the macro addresses, are not counted, and the
cost of a new gate is a linear fit over the existing 125. The probe counts
the RTL with zero delay, while the power check uses the netlist's activity.
The hold cells at the macro inputs (36 cells, 0.04 mW of 1,823 hold cells
drawing 0.47 mW) are budgeted at zero, since the macros are the earliest
core sinks and an earlier macro clock would break the 0.6 ns skew limit.
