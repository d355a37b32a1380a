Dockage-WTO interface
=====================

This is what is seen at the ports and registers of ``dockage_wto``. The
behaviour behind them is given in the specification (*Dockage-WTO
specification*).

Ports
-----

=====================  =====  ========  ====  ==============================================================
port                   dir    clock     edge  description
=====================  =====  ========  ====  ==============================================================
``core_clk``           in               west  core clock, 100 MHz
``core_rst_n``         in     async     west  core reset, active low
``aud_rst_n``          in     async     west  audio-side reset, active low
``hclk``               in               west  AHB clock, 50 MHz
``hresetn``            in     async     west  AHB reset, active low
``hsel``               in     hclk      west  slave select
``haddr[15:0]``        in     hclk      west  byte address
``htrans[1:0]``        in     hclk      west  transfer type
``hwrite``             in     hclk      west  1 for a write
``hsize[2:0]``         in     hclk      west  transfer size, only 3'b010 is accepted
``hwdata[31:0]``       in     hclk      west  write data
``hready``             in     hclk      west  previous transfer done, from the fabric
``hreadyout``          out    hclk      west  this slave's ready
``hresp``              out    hclk      west  1 for ERROR
``hrdata[31:0]``       out    hclk      west  read data
``scan_en``            in               west  scan shift enable
``test_mode``          in               west  test mode, bypasses reset synchronizers
``scan_in[9:0]``       in               west  scan chain inputs
``scan_out[9:0]``      out              west  scan chain outputs
``aud_clk``            in               east  audio clock, 12.288 MHz
``aud_req``            in     aud_clk   east  frame request; each ``aud_clk`` cycle at 1 is one request
``aud_valid``          out    aud_clk   east  sample valid
``aud_ready``          in     aud_clk   east  serializer ready
``aud_data[23:0]``     out    aud_clk   east  sample, two's complement
``aud_chan[3:0]``      out    aud_clk   east  bus index of the sample
=====================  =====  ========  ====  ==============================================================

Every output comes straight from a register. ``scan_in[0]`` to
``scan_in[7]`` feed the core chains, ``scan_in[8]`` the hclk chain and
``scan_in[9]`` the aud_clk chain. Outside shift the scan ports have no
function. In the RTL ``scan_out`` is 0, and in the netlist it follows the
last flip-flop of its chain, so its value carries no meaning outside shift.

AHB-Lite slave
--------------

The slave follows AHB-Lite. A transfer is taken in its address phase when
``hsel``, ``htrans[1]`` and ``hready`` are all 1. Only 32-bit transfers
(``hsize`` 3'b010) to word-aligned addresses are accepted. Any other
transfer, an address outside the map below, or a transfer to a core
resource while the core is in reset ends with the two-cycle ERROR response.
Writes to read-only registers are accepted and have no effect.

Writes to core resources are posted into a four-entry FIFO and complete
with no wait state while the FIFO has room. A read of a core resource waits
until every earlier write has been done, then until its data has returned,
with ``hreadyout`` low.

``hrdata`` is loaded only for a read that ends OKAY, at the start of its
last data-phase cycle, and holds its value at every other time. It is 0
after ``hresetn``.

The slave is released from reset by its own two-flop synchronizer, so the
fabric starts its first transfer no earlier than the third rising edge of
``hclk`` after ``hresetn`` is released. A read of a core resource that is
waiting when the core enters reset ends with ERROR, unless its data was
already on its way back, in which case it ends OKAY with that data. Writes
to read-only core registers get ERROR while the core is in reset, like every
other core resource.

Registers
---------

Offsets are byte addresses within the slave. The fabric-side registers are
read in the hclk domain and never wait.

==========  ==================  ======  ===========  ===================================
offset      register            access  reset        content
==========  ==================  ======  ===========  ===================================
0x0000      ``ID``              RO      0x5754_4F03  block identifier, bits 7:0 the revision
0x0004      ``FABRIC_STATUS``   RO      see below    hclk-side status
0x0010      ``CTRL``            RW      0            bit 0 ``STOP``, bit 1 ``DED_STOP``
0x0014      ``STATUS``          RO      0            core status
0x0018      ``COMMIT``          WO      none         any write commits pending voices
0x001C      ``TABLE_VALID``     RW      0            bit 0 set 0, bit 1 set 1
0x0020      ``SEC_COUNT``       RW      0            corrected table words
0x0024      ``DED_COUNT``       RW      0            table words with double errors
0x0028      ``DED_ADDRESS``     RO      0            last double error
0x002C      ``OVERRUN_COUNT``   RW      0            refused requests, overruns
0x0030      ``FRAME_COUNT``     RO      0            frames started, modulo 2^16
0x0040      ``TABLE_DATA0``     RW      0            sample ``2k``, or raw bits 31:0
0x0044      ``TABLE_DATA1``     RW      0            sample ``2k+1``, or raw bits 63:32
0x0048      ``TABLE_DATA2``     RW      0            sample ``2k+2``
0x004C      ``TABLE_WRITE``     WO      none         writes one table word
0x1000      ``VOICE``           RW      none         parameters, ``0x1000 + 16 v + 4 w``
0x2000      ``PHASE``           RW      none         phase SRAM, ``0x2000 + 4 a``
0x3000      ``DELAY``           RW      none         delay-line SRAM, ``0x3000 + 4 a``
0x4000      ``PARAM_RAW``       RW      none         parameter SRAMs, ``0x4000 + 16 a + 4 w``
0x8000      ``TABLE_RAW``       RO      none         table SRAMs, ``0x8000 + 8 n + 4 h``
==========  ==================  ======  ===========  ===================================

In the registers from ``ID`` to ``TABLE_WRITE``, bits that are not named
read 0 and ignore writes, and ``TABLE_WRITE`` reads 0.

Every other address inside 0x0000 to 0xFFFF is outside the map. So are
``VOICE`` with ``v`` above 119 and ``PHASE`` beyond ``a`` = 255.

This is release 2.0, revision 0x03, whose RTL carries release 1.2's
function. Release 1.2 reads ``ID`` 0x5754_4F02. Release 1.1 reads
0x5754_4F01, and its ``CTRL`` bit 1 is not stored and reads 0. In releases
1.0 to 1.2, ``STATUS.FRAME_ACTIVE`` and ``DECIMATOR_ACTIVE`` read 0 together
for two core cycles at the end of every frame, while the work of the
frame's last dump is still to come.

``FABRIC_STATUS``
   Bit 0 ``CORE_RESET`` is 1 while the core is in reset as seen in the hclk
   domain. Bits 3:1 hold the number of entries in the write FIFO (0 to 4),
   and read 0 while ``CORE_RESET`` is 1. A write is counted from the cycle
   after its data phase.

``CTRL``
   Bit 0 ``STOP``: while 1, no new frame starts. A frame in progress
   finishes, and accepted requests stay queued.

   Bit 1 ``DED_STOP``: while 1, every core cycle in which the lane counts a
   double error in a table word sets ``STOP``, also when ``DED_COUNT`` is
   saturated or cleared in that cycle. A frame that was already decided
   when the error is counted still runs, as the specification gives in
   *Frames, ticks and slots*. ``STOP`` then stays 1 until software writes
   it to 0.

   Both bits are cleared by core reset. Bits 31:2 read 0.

``STATUS``
   Bit 0 ``FRAME_ACTIVE``: the lane is running a frame or still has a voice
   in its pipeline. Bit 1
   ``DECIMATOR_ACTIVE``: the decimator has work left. Bit 2
   ``COMMIT_WAITING``: a commit waits for its tick boundary. Bits 4:3
   ``QUEUED``: requests queued in the core (0 to 3).

``COMMIT``
   Any write flips every pending voice at the next tick boundary, or at once
   while the lane is idle. Later accesses wait until the flip. Reads return 0.

``TABLE_VALID``
   Set by software once a set is loaded. Voices of a set whose bit is 0 are
   silent.

``SEC_COUNT``, ``DED_COUNT``, ``OVERRUN_COUNT``
   16-bit counters in bits 15:0 that saturate at 65,535. Any write clears the
   counter. A count in the cycle of the clear is lost.

``DED_ADDRESS``
   Bit 31 is 1 once a double error has been seen since core reset. Bit 11 is
   the set, bit 10 the bank (0 even, 1 odd) and bits 9:0 the SRAM address of
   the last word with a double error.

``TABLE_DATA0`` to ``TABLE_DATA2``
   Bits 18:0 hold the samples of the next table word; bits 31:19 are stored
   and used only by a raw write.

``TABLE_WRITE``
   A write with bits 6:0 the word ``k``, bits 10:7 the frame ``g`` and bit 11
   the set ``t`` writes table SRAM ``{t, g[0]}`` at address ``{g[3:1], k}``.
   With bit 31 at 0 the word is the three samples of ``TABLE_DATA0`` to
   ``TABLE_DATA2`` with their SEC-DED code. With bit 31 at 1 it is the raw
   64 bits ``{TABLE_DATA1, TABLE_DATA0}``, which is how memory tests and
   error injection reach the check bits. Software keeps each word's last
   sample equal to the next word's first.

``VOICE``
   Word ``w`` (0 to 3) of voice ``v``, with the fields and the page protocol
   of the specification's *Parameters*. A read returns the value that the
   voice will play after the next commit.

``PHASE``
   Word ``a`` (0 to 255) of the phase SRAM. Writes go through port B and
   reads through port A, in the phase window. Bits 23:0 hold the phase.
   Bits 31:24 are stored as written, and every phase update of a voice,
   committed or not, writes them as 0. A voice that is not committed writes
   bits 23:0 back unchanged and bits 31:24 as 0.

``DELAY``
   Word ``a`` (0 to 1023) of the delay-line SRAM, served in a cycle that the
   decimator leaves free.

``PARAM_RAW``
   Word ``w`` of parameter SRAM address ``a`` (0 to 255), with no page
   protocol. ``w`` 0 and 1 are the low SRAM's bits 31:0 and 63:32, ``w`` 2
   and 3 the high SRAM's. A raw write reads the other half of the SRAM word
   and writes both.

``TABLE_RAW``
   Half ``h`` of table word ``n``, where ``n = {t, g, k}`` is 12 bits as for
   ``TABLE_WRITE``; ``h`` 0 gives bits 31:0, 1 gives bits 63:32. The word is
   returned as stored, unchecked.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - AHB write and a later AHB read of any address
     - the read returns the written value, since reads wait for earlier writes
   * - two AHB writes
     - done in order
   * - ``VOICE`` write and ``COMMIT``
     - in order; accesses after a commit wait for its flip
   * - ``VOICE`` write while the lane reads the voice
     - the lane reads the active page, the write goes to the inactive page, so the order is free
   * - ``PHASE`` write and the lane's update of the same voice
     - the write is done in the phase window, so the voice's next update starts from the written value
   * - ``PHASE`` read of a voice being updated
     - returns the phase after the voice's last update
   * - ``TABLE_WRITE`` while voices read that word
     - done in the table window; voices whose table address is sampled after it read the new word
   * - ``DELAY`` access and the decimator
     - served in a free cycle; the result is meaningful only while the decimator is idle
   * - counter write and a count in the same cycle
     - the write crosses the FIFO's three-stage synchronizer, so the order at the ports is free. Inside the core, the counter is cleared and that count is lost. A double error counted in that cycle still sets ``STOP`` while ``DED_STOP`` is 1
   * - ``CTRL`` write and a double error
     - the write crosses the FIFO's three-stage synchronizer, so the order at the ports is free. Inside the core, a double error counted in the cycle in which the write takes effect wins while ``DED_STOP`` was 1 before the write, so ``STOP`` ends at 1 and ``DED_STOP`` takes the written value
   * - ``COMMIT`` and a tick boundary
     - flips at the first boundary after the commit is taken from the FIFO; which tick that is depends on the crossing, so the order is free
   * - ``aud_req`` and the handover of a frame
     - a request is judged on the count seen in its cycle; a handover seen in the same cycle counts
   * - ``aud_req`` in the cycle after a reset ends
     - refused while the audio side still sees a domain in reset, else accepted
