Dockage-WTO integration notes
=============================

Dockage-WTO is delivered as one hardened block, ``dockage_wto``, for the
SoC top on IHP SG13G2. These notes give what the chip team needs to place,
connect, time and test it. The ports and registers are in the interface
description (*Dockage-WTO interface*) and the behaviour in the specification
(*Dockage-WTO specification*).

Hand-off views
--------------

Every view is a make output of the block's repository. None is committed.

================================  ============================  =========================================
view                              make target                   file under ``build/``
================================  ============================  =========================================
layout                            ``make final``                ``final/dockage_wto.gds``
abstract                          ``make views``                ``views/dockage_wto.lef``
netlist                           ``make views``                ``views/dockage_wto.v``
timing models, slow and fast      ``make views``                ``views/dockage_wto_slow.lib``, ``_fast.lib``
parasitics, slow and fast         ``make views``                ``views/dockage_wto_slow.spef``, ``_fast.spef``
constraints with the derate       ``make views``                ``views/dockage_wto.sdc``
================================  ============================  =========================================

The timing models are written one corner per session, from constraints
without driving cells, so that the fast model carries the fast
clock-to-output. The parasitics are extracted with the kit's rules, scaled
as the sign-off extraction scales them (capacitance 1.12 at slow and 0.88
at fast).

Placement in the chip
---------------------

The die is exactly 4:1, 4181.94 by 1045.49 um. The long
edges abut the audio DSP to the north and the vehicle-network controller to
the south and carry no signal pins. All signal pins are on Metal3 on the
west and east edges.

=====  ==================================================================
edge   pins
=====  ==================================================================
west   ``core_clk``, ``hclk``, all three resets, the AHB port, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
east   ``aud_clk`` and the audio port
=====  ==================================================================

Signals use Metal1 to Metal5. The block's supply pins are its TopMetal1
stripes, 4 um wide at a 50.4 um pitch over the whole die, and the chip's
TopMetal2 straps join them. The block contains no TopMetal2, so TopMetal2
belongs to the chip over the whole block, subject to the kit's rule TM2.bR
(5 um between TopMetal2 lines where one is wider than 5 um and they run side
by side for over 50 um).

Power
-----

There are two supplies, VDD and VSS, at 1.2 V nominal. The SRAM arrays
(``VDDARRAY!``) are on VDD. The static drop limit is 3% per rail for the
block's own grid, measured from its TopMetal1 pins at the workload's power.
The chip's drop from its pads to those pins adds to it, so the chip's budget
for the straps over the block is what is left of its own limit.

Clocks and resets
-----------------

The three clocks are asynchronous to each other. Each domain has its own
asynchronous active-low reset, released through a synchronizer inside the
block. A reset can be asserted for one domain alone, and the others keep
running (specification, *Resets*). Each reset has a minimum length.

==============  ===========  =========================================
reset           minimum      note
==============  ===========  =========================================
``core_rst_n``  400 ns       clears the tables' validity and the pages
``hresetn``     100 ns       the first transfer no earlier than the
                             third rising ``hclk`` edge after release
``aud_rst_n``   400 ns       the next two answers are frames of zeros
==============  ===========  =========================================

After ``core_rst_n`` is released, the block clears its phase and delay-line
memories for about 10 us. AHB accesses in that time wait.

Timing at the ports
-------------------

The block is closed with the port budgets below. Delays count from the mean
clock arrival at the block's port registers. Every output comes straight
from a register.

====================  ===========  =========  ==========  ===============
ports                 clock        input max  output max  driver and load
====================  ===========  =========  ==========  ===============
AHB                   ``hclk``     10 ns      10 ns       buf_4, 20 fF
audio                 ``aud_clk``  29 ns      29 ns       buf_4, 10 fF
scan (shift mode)     own domain   25%        25%         buf_4, 20 fF
====================  ===========  =========  ==========  ===============

Setup is timed at the slow corner (1.08 V, 125 C) and hold at both the slow
and the fast corner, with cell delays derated by 1.113 late (5% OCV and 6%
end-of-life aging) and 0.95 early, and net delays by 5% either way. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps.

Test
----

Every flip-flop is on one of ten scan chains: ``scan_in[0]`` to
``scan_in[7]`` on ``core_clk``, ``scan_in[8]`` on ``hclk`` and
``scan_in[9]`` on ``aud_clk``, each to the ``scan_out`` of the same index.
Shift runs every clock at 25 MHz with ``scan_en`` and ``test_mode`` at 1
and the reset pins held inactive. In ``test_mode`` the reset synchronizers
pass their pins straight through. The SRAMs are not on the chains, and
their BIST ports are tied off. They are tested through the AHB slave, which
can write and read back every word of every SRAM while the block is
stopped (``CTRL.STOP``).
