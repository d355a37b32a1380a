Read capture registers at placement
===================================

The first placement of the synthesized netlist (26,428 logic cells, 4,479
flip-flops) met every clock with ideal clocks at the slow corner, but the
table SRAMs at the ends of the north row had the least slack in the design.
The read capture registers of ``u_table_o1`` had followed their loads towards
the SEC-DED logic, and each macro output drove several hundred micrometres
through two buffers::

    8.117    8.117 ^ u_table_o1.u_macro/A_DOUT[62] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
    0.333    8.450 ^ place18413/X (sg13g2_buf_2)
    0.474    8.924 ^ place18412/X (sg13g2_buf_4)
    0.081    9.005 ^ u_table_o1.rdata[62]/D (sg13g2_sdfrbpq_1)
                   0.296   slack (MET)

A first fix put the capture registers of each macro into an exclusive region
of four rows along its pin edge. The global placer then stalled in the
regions at an overflow of 1.86 and stopped::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The registers are now placed by ``flow/place.tcl`` before global placement:
each one in the three rows beside the macro's keep-out, under its own data
output pin, and held fixed until global placement ends. They are released
before repair, since repair resizes some of them. After detailed placement
no capture register lies more than 58 um (Manhattan) from its data pin.

=======================  ===========  ==========
read slack, slow corner  before (ns)  after (ns)
=======================  ===========  ==========
``u_table_e0``           0.488        1.238
``u_table_e1``           1.096        1.237
``u_table_o0``           0.956        1.239
``u_table_o1``           0.296        1.240
``u_delay``              0.951        1.266
``core_clk`` WNS         0.296        1.127
=======================  ===========  ==========

Both columns are from the same netlist. The remaining read slack of about
1.24 ns is what the clock-to-output of the 1024-word macros leaves in the
cycle. Clocks were ideal and parasitics were placement estimates, so the
clock tree and routing are not covered.
