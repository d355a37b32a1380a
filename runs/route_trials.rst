First routed layouts
====================

Two passes of the clock tree and routing stages were taken to a routed
database, fill and GDS, and the sign-off command was run on each with a
trial configuration that named that layout in place of
``build/final/dockage_wto.odb``. The bench, coverage and mutants were not
part of these runs. Both passes used the placed database of run place-10
and versions of ``flow/cts.tcl`` and ``flow/route.tcl`` that came before
commit d92c34b, which holds the scripts of the next pass.

route-1
-------

The router finished with no violations (``[INFO DRT-0199] Number of
violations = 0``). The command passed 13 checks, DRC (3 of 3, 2,499 s) and
LVS (13 of 13) among them, and routing, antenna, grid, macros, clocks and
slack. Every check that reads the final netlist stopped at once::

    ERROR: Cannot add cell `\clkdelay20436' because a signal with the same
    name was already created

``insert_buffer`` numbers cells and nets from one counter, so a hold delay
cell and a net got the same name. ``flow/final.tcl`` now renames such nets
before it writes the database and the netlist.

route-2
-------

The clock tree was rebuilt to bring the SRAM clock pins into the skew
window and the clock slew under 0.4 ns, then routed again. With the net
renaming applied to its final stage, the command passed 15 of the 17 checks
it ran (DRC, LVS and routing were not run on this pass).

======================  ==========================  =================
figure                  route-2                     limit
======================  ==========================  =================
setup, slow, func       +0.743 ns                   0
hold, slow, func        +0.076 ns                   0
hold, fast, func        -0.008 ns, one endpoint     0
clock skew              0.215 ns (registers)        0.6 ns
clock slew              98 ps at typical            150 ps
data slew               1.053 ns, 37 pins over      0.8 ns
power, workload         39.3 mW                     none
static IR drop          0.03%                       3%
utilization             54.96%                      52% at the final
======================  ==========================  =================

The one hold miss runs from ``u_config.table_wdata[0]`` to the data pin
``A_DIN[0]`` of ``u_table_e0``, which needs 0.41 ns of hold at the fast
corner. The slew misses are on nets that repair left at placement with
0.71 ns of estimated slew, for example the input of ``place16462``. Both
are for the ECO stage. Utilization is 2.96 points over the target, because
the clock tree, hold repair and port buffers added 17% to the cell area
after the floorplan; the outline is refitted from this routed area at RTL
freeze.
