Dockage-WTO specification
=========================

Dockage-WTO is a 120-voice wavetable oscillator with a four-stage decimator.
One oscillator lane computes one voice per ``core_clk`` cycle at 100 MHz.
Every voice is added into one of ``NUM_BUSES`` mix buses at 768 kHz, and each
bus is decimated to 48 kHz and streamed to the TDM serializer on ``aud_clk``.
Software configures the block over a 32-bit AHB-Lite slave on ``hclk``.
The block is one flat level, ``dockage_wto``, on IHP SG13G2, closed at the
slow aged corner for a 15-year Grade 1 mission profile.

The ports and registers are specified in the interface description
(*Dockage-WTO interface*). This document gives the behaviour behind them,
the arithmetic exactly enough to build a bit-exact model, and the physical
plan.

.. contents::
   :local:
   :depth: 1

Sizes
-----

========================  ==========================================
item                      value
========================  ==========================================
voices                    120, numbered 0 to 119
mix buses                 ``NUM_BUSES``, 6 to 10 (see *Planned size*)
core clock                100 MHz (10 ns)
lane rate                 16 x 48 kHz = 768 kHz per voice
tick                      128 ``core_clk`` cycles: 120 voice slots, 8 access slots
frame                     16 ticks = 2,048 cycles, one output sample per bus
cycles available          2,083.3 per 48 kHz period
table sets                2, each of 16 frames of 256 samples
table sample              19-bit two's complement
output sample             24-bit two's complement
========================  ==========================================

Frames, ticks and slots
-----------------------

A frame is computed in answer to a frame request from the audio side.
While a frame runs, the sequencer counts 16 ticks of 128 slots. Slot ``s``
of a tick (0 to 119) enters voice ``s`` into the lane. Slots 120 to 127 carry
no voice. They leave an 8-cycle bubble in the lane in which the mix buses
dump, and the memory windows of the access engine fall into them (see
*Memory access windows*). A tick marker travels down the lane with voice 119,
so each dump holds exactly the 120 contributions of one tick.

Between frames the lane is idle and clock-gated. A frame starts when all of
the following hold: a request is queued, ``CTRL.STOP`` is 0, the clear that
follows core reset is done, and the output buffer half that the frame's result will use is free (see
*Frame requests and the output stream*). The frame starts (cycle F) in the
cycle after the first one in which all of them hold in the core. The next
frame is decided in the cycle in which the running frame issues its last
voice (voice 119 of tick 15). Frames whose requests are queued in time run back to back, so each
takes exactly 2,048 cycles.

``CTRL.STOP`` is set by software, or by the lane while ``CTRL.DED_STOP`` is 1
and a table word read has a double error. It never ends a frame in progress,
and accepted requests stay queued until software clears it. A double error
in a table word of the voice issued in cycle ``I`` is counted in cycle
``I + 12``, and ``STOP`` is 1 from cycle ``I + 13``. It therefore prevents
every start decided in cycle ``I + 13`` or later, while a start decided
earlier goes ahead. With the next request already queued, this means:

* a double error in tick 0 to 14, or in voices 0 to 106 of tick 15, stops
  the next frame;
* a double error in voices 107 to 119 of tick 15 is counted after the next
  frame has been decided, so that frame runs in full. If it reads the same
  word it sets ``STOP`` again, and the frame after it does not start.

Software then reads ``DED_ADDRESS``, rewrites the word and clears ``STOP``.
Release 1.1 has no ``DED_STOP``, and its ``CTRL`` bit 1 reads 0. Releases 1.2
and 2.0 have the same function and differ in ``ID`` alone.

The lane
--------

Pipeline
~~~~~~~~

The lane is a pipeline of 19 stages. Cycle ``k`` of voice ``v`` is tick cycle
``v + k``. The edge at the end of cycle ``k`` is called E(v, k).

=========  ==================================================================
cycle      work
=========  ==================================================================
0          address ``{active_page[v], v}`` to both parameter SRAMs and ``v``
           to phase port A, sampled by the macros at E(v, 0)
1          SRAM access, read data captured beside the macros at E(v, 1)
2          phase update, wrap and hard sync (below), registered at E(v, 2)
3          phase written on port B and wrap flag of ``v`` loaded, both at E(v, 3);
           bend segment select
4 to 5     bend multiply
6          sample index, frame pair, table addresses, sampled at E(v, 6)
7          table SRAM access, both words captured at E(v, 7)
8 to 10    set select, SEC-DED syndrome and correction, pair select
11 to 16   two interpolation multiplies, crossfade multiply, gain multiply
17 to 18   sample and bus index sent to the mix buses, one-cycle accumulate
=========  ==================================================================

The edges E(v, 0), E(v, 3) and E(v, 6) are fixed, because the memory access
windows and the hard-sync outcome follow from them. The split of cycles 8 to
18 may move with placed timing, without changing any result.

Phase accumulator and hard sync
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each voice has a 24-bit phase ``p`` in the phase SRAM, cleared after core
reset. In every tick of a running frame, in cycle 2, a committed voice
computes::

    {carry, sum} = p + increment                     (25 bits)
    sync         = sync_enable and wrap_flag[master]
    p_next       = sync ? 0 : sum
    wrap         = sync ? 0 : carry

``p_next`` is written back and is also the phase from which the voice's
sample of this tick is computed. ``wrap`` is loaded into bit ``v`` of the
120-bit wrap-flag register at E(v, 3). ``wrap_flag[master]`` is read in the
voice's own cycle 2. A ``master`` field of 120 to 127 reads a flag of 0.

A voice that is not committed since core reset (see *Parameter pages*)
writes its phase back unchanged, loads a wrap flag of 0 and ignores its sync
setting.

Because the master's flag is loaded at E(m, 3) and the slave reads it in
cycle s + 2, the outcome depends only on the slot distance ``d = s - m``
within a tick:

================  ===========================================================
distance d        flag that the slave reads
================  ===========================================================
d >= 2            the master's wrap from the same tick
d <= 1            the master's wrap from the previous tick that ran, which may
                  lie in the previous frame; 0 if no tick has run since reset
================  ===========================================================

The requirement of a wrap reaching a slave four slots later is met with two
slots to spare. A voice may name itself as master (d = 0), in which case it
restarts one tick after it wraps.

Phase-distortion bend
~~~~~~~~~~~~~~~~~~~~~

The bend maps ``x = p_next[23:8]`` with the knee ``K``, ``slope0`` and
``slope1`` (all 16-bit unsigned, slopes in units of 1/4096)::

    x <  K:   b = ((x * slope0) >> 12)                    mod 2^16
    x >= K:   b = (32768 + (((x - K) * slope1) >> 12))    mod 2^16

With ``K = 32768`` and both slopes 4096 the bend is the identity.

Table addressing and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample index is ``i = b[15:8]`` and the fraction ``fr = b[7:0]``. The
pair ``(x[i], x[i+1])`` lies in table word ``k = i >> 1``: it is samples 0
and 1 of the word for even ``i``, samples 1 and 2 for odd ``i``.

The 12-bit frame position has 4 integer and 8 fraction bits. The frame pair
``(f, f+1)`` and the 9-bit crossfade weight ``w`` are::

    position[11:8] == 15:   f = 14,              w = 256
    otherwise:              f = position[11:8],  w = position[7:0]

Frame ``g`` of set ``t`` lies in table SRAM ``{t, g[0]}`` (even or odd bank)
at address ``{g[3:1], k}``. The voice reads the even frame of its pair from
the even bank and the odd frame from the odd bank in the same cycle.

Each frame of the pair is interpolated, then the two are crossfaded. ``>>>``
is an arithmetic shift right, which rounds toward minus infinity::

    a = x_f[i]   + (((x_f[i+1]   - x_f[i])   * fr) >>> 8)
    c = x_f1[i]  + (((x_f1[i+1]  - x_f1[i])  * fr) >>> 8)
    y = a + (((c - a) * w) >>> 8)

``a``, ``c`` and ``y`` stay within 19 bits. With ``w = 256`` the result is
exactly ``c``.

Gain and bus
~~~~~~~~~~~~

The gain is 16-bit unsigned with 15 fraction bits, and the contribution is
the 20-bit value::

    g = (y * gain) >>> 15

The contribution goes to mix bus ``bus``. A ``bus`` of ``NUM_BUSES`` or more
adds nothing. A voice contributes 0 in a tick in which it is not committed,
its set's ``TABLE_VALID`` bit is 0 when its parameters are captured, or
either of its table words has a double-bit error. A voice that contributes
0 for the first two reasons reads no table and counts no error.

Parameters
----------

Each voice has 128 bits of parameters, written as four 32-bit words. Word
0 and 1 are held in the low parameter SRAM, word 2 and 3 in the high one,
each at address ``{page, voice}``. Reserved bits are stored as written and
have no effect.

====  =======  ==================  ==============================================
word  bits     field               meaning
====  =======  ==================  ==============================================
0     23:0     ``increment``       phase step per tick
0     27:24    ``bus``             mix bus index
0     28       ``set``             table set
0     29       ``sync_enable``     hard sync from ``master``
0     31:30    reserved
1     15:0     ``gain``            unsigned, 15 fraction bits
1     27:16    ``position``        frame position, 4.8 unsigned
1     31:28    reserved
2     15:0     ``knee``            bend knee ``K``
2     31:16    ``slope0``          bend slope below the knee, 4.12 unsigned
3     15:0     ``slope1``          bend slope above the knee, 4.12 unsigned
3     22:16    ``master``          voice whose wrap resets this one
3     31:23    reserved
====  =======  ==================  ==============================================

Parameter pages
~~~~~~~~~~~~~~~

Parameters are double-buffered per voice. Flip-flops hold three bits for
each voice: ``active_page``, ``pending`` and ``committed``, all 0 after core
reset. The lane reads a voice from its active page.

A write to word ``w`` of voice ``v`` is handled by the access engine:

* ``pending[v] = 0`` and ``committed[v] = 1``: both parameter SRAMs are read
  at ``{active_page[v], v}`` in one access cycle, word ``w`` is replaced, and
  all 128 bits are written to ``{not active_page[v], v}`` in another. Then
  ``pending[v] = 1``.
* ``pending[v] = 0`` and ``committed[v] = 0``: the 128 bits written to the
  inactive page are zeros with word ``w`` merged. Then ``pending[v] = 1``.
* ``pending[v] = 1``: the SRAM that holds word ``w`` is read at the inactive
  page, the word is merged and written back.

Any subset of a voice's words can therefore change, and every write
completes by itself. A write to ``COMMIT`` flips every pending voice at the
next tick boundary, or at once while the lane is idle::

    active_page[v] ^= pending[v];  committed[v] |= pending[v];  pending[v] = 0

The flip is made between the parameter reads of voice 119 of one tick and
voice 0 of the next, so every voice of the following tick reads its new
page, and changes to several voices take effect in the same tick. Configuration accesses that follow a commit wait
until its flip. A commit with no voice pending has no effect. A voice that
is not committed since reset is silent (see *The lane*).

A read of word ``w`` of voice ``v`` returns the value that the voice will
play after the next commit: the inactive page if ``pending[v]``, else the
active page if ``committed[v]``, else 0.

Wavetables
----------

Table word format
~~~~~~~~~~~~~~~~~

Word ``k`` (0 to 127) of a frame holds samples ``2k``, ``2k+1`` and
``2k+2`` (modulo 256) as 19-bit values, so any adjacent pair is one word and
word 127 ends with sample 0. The remaining 7 bits hold a (64,57) extended
Hamming code.

=======  ==========================================
bits     content
=======  ==========================================
18:0     sample ``2k`` (data bits 0 to 18)
37:19    sample ``2k+1`` (data bits 19 to 37)
56:38    sample ``2k+2`` (data bits 38 to 56)
62:57    check bits ``c0`` to ``c5``
63       overall parity ``p``
=======  ==========================================

SEC-DED code
~~~~~~~~~~~~

The 57 data bits ``d0`` to ``d56`` are placed in ascending order at the
Hamming positions 1 to 63 that are not powers of two (3, 5, 6, 7, 9, ...,
63). Check bit ``cj`` is the XOR of the data bits whose position has bit
``j`` set. ``p`` is the XOR of bits 0 to 62 of the word, so a good word has
even parity over all 64 bits.

On a read the syndrome ``S`` (6 bits) is the stored check bits XOR those
recomputed from the data read, and ``P`` is the XOR of all 64 bits.

=====  =======  ===============================================================
P      S        outcome
=====  =======  ===============================================================
0      0        no error
1      any      single error: if ``S`` is a data position, that data bit is
                inverted; otherwise the error lies in a check bit or ``p``
                and the data is used as read
0      not 0    double error
=====  =======  ===============================================================

Each table word read by the lane is checked. A single error is corrected
and counted in ``SEC_COUNT``. A double error is counted in ``DED_COUNT``,
its location is recorded in ``DED_ADDRESS``, and the voice contributes 0 in
that tick. The even word is checked ahead of the odd word, so when both
words of one voice have double errors the odd word's location is recorded.
Both counters saturate at 65,535. While ``CTRL.DED_STOP`` is 1, a double
error also sets ``CTRL.STOP`` (see *Frames, ticks and slots*), even when
``DED_COUNT`` is saturated or cleared in that cycle. Table reads by the
access engine are raw and are not checked.

Table sets
~~~~~~~~~~

``TABLE_VALID`` has one bit per set, cleared by core reset and set by
software once the set is loaded. Core reset can be asserted while a table
SRAM is being accessed, and the macro may then lose stored words, so the
tables are not assumed to survive a core reset. Voices of a set whose bit is
0 are silent and read nothing.

Mix buses
---------

There are ``NUM_BUSES`` 27-bit accumulators. Each voice's contribution is
added to its bus in one cycle, since consecutive voices often share a bus.
When the tick marker of voice 119 accumulates, every bus's sum, including
that contribution, is moved to its dump register and the accumulator
restarts from 0 for the next tick. The decimator's input for bus ``n`` in a
tick is the 24-bit value ``dump[n] >>> 3``.

Decimator
---------

Each bus is decimated from 768 kHz to 48 kHz by four halfband stages, each
of which halves the rate. One multiply-accumulate engine computes every
stage of every bus, and the delay lines are held in the delay-line SRAM.
The stages are derived by ``model/halfband_design.py``, which also generates
the coefficient ROM ``wto_halfband_rom`` and the coefficient file of the
reference model, and exits with an error if a bound below is missed.

Halfband stages
~~~~~~~~~~~~~~~

A halfband of length 4K-1 has a center tap of 1/2 and K distinct outer taps
``c_1`` to ``c_K``, where ``c_k`` sits at the odd distance 2k-1 on both
sides of the center. Every other tap is zero. Its zero-phase response is
antisymmetric about a quarter of the input rate ``fs``, H(fs/2 - f) =
1 - H(f), so the stopband ripple equals the passband ripple.

When a stage halves the rate, the band from fs/2 - 20 kHz to fs/2 folds onto
0 to 20 kHz, and it must be rejected by at least 70 dB. That is a ripple of
3.2e-4, which also limits each stage's passband deviation to 0.003 dB, so
the bound of 0.1 dB on the cascade's passband follows from the rejection
bound. The length of a stage is therefore set by its transition band, from
20 kHz to fs/2 - 20 kHz. Each stage is the minimax (Remez) halfband for its
band edges, with its taps rounded to 18 bits and then adjusted by single
steps of one LSB while that improves the rejection. K is the smallest value
for which the quantized stage meets 70 dB.

=====  ==========  =============  ==  ======  =========  ==========  ============
stage  input rate  stopband from  K   length  rejection  with K - 1  passband dev.
=====  ==========  =============  ==  ======  =========  ==========  ============
1      768 kHz     364 kHz        2   7       94.7 dB    49.5 dB     0.0002 dB
2      384 kHz     172 kHz        2   7       71.0 dB    37.3 dB     0.0025 dB
3      192 kHz     76 kHz         4   15      85.0 dB    66.3 dB     0.0005 dB
4      96 kHz      28 kHz         13  51      73.8 dB    69.2 dB     0.0018 dB
=====  ==========  =============  ==  ======  =========  ==========  ============

All figures are for the quantized coefficients. Up to 20 kHz the cascade
deviates from 0 dB by at most 0.005 dB, and every input frequency that lands
in 0 to 20 kHz at the output is attenuated by at least 74.1 dB.

Coefficients
~~~~~~~~~~~~

Coefficients are 18-bit two's complement with 17 fraction bits. The center
tap is 65,536 in every stage.

=====  ===================================================================
stage  outer taps ``c_1`` to ``c_K``
=====  ===================================================================
1      36946, -4179
2      37191, -4441
3      39782, -8962, 2290, -344
4      41537, -13362, 7462, -4780, 3206, -2170, 1451, -945, 590, -348,
       190, -92, 40
=====  ===================================================================

Arithmetic
~~~~~~~~~~

Every stage input and output is a 24-bit two's complement sample. Stage 1
takes ``dump[n] >>> 3``, stage s + 1 takes the outputs of stage s, and the
outputs of stage 4 are the results. A sample is stored sign-extended in a
32-bit delay word (bits 31:24 copy bit 23), and only bits 23:0 are read.

The inputs ``x`` of a stage are numbered from 0 since core reset, and
``x[n]`` for n < 0 is 0 because the delay lines are cleared after reset.
Output m is computed once input 2m + 1 is there::

    acc  = sum over j = 0 .. 4K-2 of  h[j] * x[2m + 1 - j]
    y[m] = saturate((acc + 2^16) >>> 17)

with ``h[2K-1] = 65536`` and ``h[2K-1 - (2k-1)] = h[2K-1 + (2k-1)] = c_k``.
Every product of a 24-bit sample and an 18-bit coefficient is exact, and the
42-bit signed accumulator holds every partial sum of any input, since the
largest sum of ``|h[j]|`` is 217,882 (stage 4). The shift rounds ties
upward. ``saturate`` limits the value to -2^23 to 2^23 - 1.

Ticks are numbered from 0 since core reset, and stage 1 input n is the dump
of tick n. A frame of 16 ticks therefore gives 8, 4, 2 and 1 outputs of the
four stages, and the result of frame f (counted from 0 since core reset) for
a bus is output f of its stage 4.

Delay lines
~~~~~~~~~~~

The delay lines are polyphase. The inputs of a stage alternate between its
even branch (even n) and its odd branch (odd n). Output m reads the 2K
odd-branch inputs ``x[2m+1]``, ``x[2m-1]`` down to ``x[2m+3-4K]`` and the
one even-branch input ``x[2m+2-2K]``, so the odd branch holds 2K words and
the even branch K. Each branch is a circular buffer in which input n goes to
slot ``(n div 2) mod depth``. The stage 1 branches have three more words
each, which lets stage 1 inputs run up to six ticks ahead of the reads that
use them.

A ``DELAY`` write while the decimator is idle replaces the sample stored in
that slot, and any later read of the slot uses bits 23:0 of the new word in
place of the input that the formula names.

Bus ``b`` owns the 69 words from address ``69 b``, and slot ``s`` of a
branch is at ``69 b + offset + s``. Words from ``69 NUM_BUSES`` to 1,023 are
not used, and keep what is written at any time.

=====  ==========  =========  ===========  ==========
stage  odd offset  odd words  even offset  even words
=====  ==========  =========  ===========  ==========
1      0           7          7            5
2      12          4          16           2
3      18          8          26           4
4      30          26         56           13
=====  ==========  =========  ===========  ==========

Schedule
~~~~~~~~

The decimator loads at most one request into the delay-line SRAM per cycle.
In order of priority it is one of:

1. a result write, which stores a stage 1 to 3 output in the next stage's
   delay line;
2. an input write, which stores one bus's stage 1 input from the dump
   registers, from bus 0 up, starting in the cycle after the dump;
3. an engine read.

The access engine uses the cycles in which the decimator loads no request.

The engine takes the ticks in order and starts a tick's work once all of
its input writes are done. After tick t of a frame (0 to 15) it computes the
stage 1 outputs if t is odd, then the stage 2 outputs if t mod 4 = 3, the
stage 3 outputs if t mod 8 = 7 and the stage 4 outputs if t = 15. Within a
stage it takes bus 0 first. An output takes 2K + 1 reads in consecutive free
cycles: the odd branch from the newest input to the oldest, then the even
branch. A tick with no outputs takes one cycle of the engine, and so does
the start of a tick's reads.

Per frame and bus the decimator makes 30 writes (16, 8, 4 and 2 stage
inputs) and 8 x 5 + 4 x 5 + 2 x 9 + 1 x 27 = 105 reads, 135 accesses in all.

=========  ===========  =====  ===========  =====  =======  ============  ==================
NUM_BUSES  port cycles  limit  delay words  limit  ticks    result_last,  result_last,
           per frame                               waiting  back to back  no frame following
=========  ===========  =====  ===========  =====  =======  ============  ==================
6          810          1,900  414          1,024  3        320           308
7          945          1,900  483          1,024  3        372           358
8          1,080        1,900  552          1,024  4        432           408
9          1,215        1,900  621          1,024  4        485           458
10         1,350        1,900  690          1,024  5        548           508
=========  ===========  =====  ===========  =====  =======  ============  ==================

The two right-hand columns give the edges from the loading of a frame's
tick 15 dump to the loading of its ``result_last``, with the next frame back
to back, and with no frame following. "Ticks waiting" is the most
ticks whose input is written and whose outputs are not all issued. The work
of a tick's dump therefore spreads over up to five ticks, and the stage 1
reads run at most two ticks behind the newest dump, within the six ticks
that stage 1 allows. A dump's input writes are done within NUM_BUSES + 2
cycles of the dump, long before the dump registers change 128 cycles later,
so the input of a tick is never lost.

Every read finds exactly the input that the formula names, whatever the
timing, so the results are a function of the sequence of dumps alone. Gaps
between frames, ``CTRL.STOP`` and accesses of the access engine change when
results appear, never their values. Back-to-back frames are the densest
sequence of dumps, so the figures in the table are the worst case.

Multiply-accumulate pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine has one multiplier, pipelined over two stages. Edges are counted
from the one at which a read request is loaded.

====  ===============================================================
edge  step
====  ===============================================================
0     read request loaded into the request registers
1     SRAM access
2     read data captured beside the macro, coefficient loaded from
      ``wto_halfband_rom``
3     four partial products, of sample bits 11:0 or 23:12 and
      coefficient bits 8:0 or 17:9
4     their sum, the exact 42-bit product
5     accumulator, loaded with the product by the first read of an
      output
6     rounded and saturated output
7     write request of a stage 1 to 3 output
====  ===============================================================

Results
~~~~~~~

The stage 4 outputs of a frame are sent to the output buffer as
``NUM_BUSES`` results in bus order, one frame at a time, on ``result_valid``
with ``result_bus`` and ``result_data``. ``result_last`` marks bus
``NUM_BUSES - 1``. It is loaded at most 548 edges after the frame's tick 15
dump at ``NUM_BUSES`` 10 (table above), which is before the dump of tick 4
of the following frame. The mix buses capture the lane's sample and bus
index at E(v, 17) and accumulate at E(v, 18), so the tick 15 dump is loaded
at E(119, 18) of the frame's last tick.

The decimator's clock is gated off while it has no work. It runs from the
cycle of a dump until the last request, product and result of that work
have left the pipeline, and ``STATUS.DECIMATOR_ACTIVE`` shows the same
condition.

Frame requests and the output stream
------------------------------------

Each ``aud_clk`` cycle with ``aud_req`` at 1 is one request. Every request
is either accepted or refused in the audio domain at once. Requests are numbered from
0 in the order in which they are accepted since the later of the last core
reset and the last audio reset. The audio side keeps ``outstanding``, the
number of accepted requests whose own frame has not yet been handed over to
the output buffer:

* A request is accepted when both domains are out of reset, as seen in the
  audio domain, and ``outstanding`` is 2 or less. An accepted request is
  forwarded to the core, which queues it. Up to three requests can wait in
  the core.
* Any other request is refused and gives no answer. A request refused while
  ``outstanding`` is 3 is an overrun, and is counted in ``OVERRUN_COUNT``.
  One refused because a domain is in reset is not counted.

Request ``r`` starts frame ``r``, whose result is written into half
``r mod 2`` of the two-frame output buffer. The answer to request ``r`` is
the content of half ``r mod 2`` once frame ``r - 2`` is in it, so each
request is answered with the frame computed two requests earlier. Requests
0 and 1 are answered with frames of zeros. An answer is ``NUM_BUSES``
samples on ``aud_data`` with ``aud_chan`` counting from 0 up, one per
``aud_valid`` and ``aud_ready`` handshake. Answers leave in request order.

A frame starts only when its half is free, that is, when the answer that
read the half's previous content has been sent completely and no frame that
writes the half is still in the lane or the decimator. A frame therefore
never overwrites a half that the serializer has not read, and the decimator
never stalls. With ``aud_ready`` held low, requests are refused once three
are outstanding, and the lane waits.

The last decimator stage of a frame finishes after the frame's final tick.
The work left over runs during the next frame, or while the lane is idle.

The latencies below were measured in simulation. Each synchronizer can add
one cycle of its destination clock.

================================================  ===============================================
event                                             effect
================================================  ===============================================
``aud_req`` sampled at an aud_clk edge            judged at that edge; queued in the core at the
                                                  5th core_clk edge after it
frame start in cycle F                            voice ``v`` of tick ``t`` issued in cycle
                                                  F + 8 + 128 t + v; next start at F + 2,048
                                                  at the earliest
last handshake of an answer                       the half is free at the 4th core_clk edge after it
a frame's last result written at a core edge      ``aud_valid`` of a waiting answer rises at the
                                                  5th aud_clk edge after it
``core_rst_n`` asserted                           ``aud_valid`` falls at the 3rd aud_clk edge
``aud_rst_n`` asserted                            ``aud_valid`` falls at once
between two answers                               ``aud_valid`` is low for one aud_clk cycle
================================================  ===============================================

Memories
--------

================  =====================================  ==============================
instance          macro                                  contents
================  =====================================  ==============================
``u_table_e0``    ``RM_IHPSG13_1P_1024x64_c2_bm_bist``   set 0, even frames
``u_table_e1``    ``RM_IHPSG13_1P_1024x64_c2_bm_bist``   set 1, even frames
``u_table_o0``    ``RM_IHPSG13_1P_1024x64_c2_bm_bist``   set 0, odd frames
``u_table_o1``    ``RM_IHPSG13_1P_1024x64_c2_bm_bist``   set 1, odd frames
``u_param_lo``    ``RM_IHPSG13_1P_256x64_c2_bm_bist``    words 0 and 1 of each voice
``u_param_hi``    ``RM_IHPSG13_1P_256x64_c2_bm_bist``    words 2 and 3 of each voice
``u_phase``       ``RM_IHPSG13_2P_256x32_c2_bm_bist``    phase, read on A, written on B
``u_delay``       ``RM_IHPSG13_1P_1024x32_c2_bm_bist``   decimator delay lines
================  =====================================  ==============================

The instance names are those of the SRAM wrappers in the top module; each
wrapper holds one macro named ``u_macro``. Every write is a whole word, so
the bit masks are tied to all ones. ``A_DLY`` and ``B_DLY`` are tied to 1.
The BIST ports are tied off, and the memory test path is the access engine.

Every macro input comes from a register, through at most a two-input
multiplexer that selects the lane or the access engine. Every read port is
captured by a register beside the macro's pins, with no logic in between.

Memory access windows
~~~~~~~~~~~~~~~~~~~~~

The access engine serves configuration accesses in the cycles that the lane
leaves free. While a frame runs, these are the edges at the end of the tick
cycles below. While the lane is idle, every edge is free.

==================  =========================  ===========================
memory              lane edges in a tick       access window
==================  =========================  ===========================
parameter SRAMs     end of cycles 0 to 119     end of cycles 120 to 127
phase, ports A, B   A: 0 to 119, B: 3 to 122   end of cycles 123 to 127, both ports
table SRAMs         end of cycles 6 to 125     end of cycles 126, 127 and 0 to 5
delay-line SRAM     decimator schedule         any edge the decimator leaves free
==================  =========================  ===========================

The phase window is the five edges at which neither lane port is used, so
an access never meets a phase update in flight: a write to voice ``v`` is
seen by its next update, and a read returns the phase after the voice's
last update.

The access engine handles one access at a time in the order received. Each
SRAM request that it makes waits for the next free edge of that memory, so
an access in progress when a frame starts goes on in the frame's windows and
the frame never waits for it. Reads and writes of the
delay-line SRAM are allowed at any time, but their content is only
meaningful while the decimator is idle, for example with ``CTRL.STOP`` set
and no frame left in progress.

Clear after core reset
~~~~~~~~~~~~~~~~~~~~~~

On leaving core reset, the access engine writes zeros into all 256 words of
the phase SRAM and all 1,024 words of the delay-line SRAM, 1,024 cycles in
all. No frame starts and no configuration access is served until the clear
is done. Accesses that arrive meanwhile wait in the write FIFO, and a read
waits with ``hreadyout`` low.

Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

==============  ========  ==========  ===========================================
clock           period    shift       contents
==============  ========  ==========  ===========================================
``core_clk``    10 ns     40 ns       sequencer, lane, mix buses, decimator,
                                      access engine, output buffer write side
``hclk``        20 ns     40 ns       AHB slave
``aud_clk``     81.38 ns  40 ns       request capture and output stream
==============  ========  ==========  ===========================================

The three clocks are asynchronous to each other. Every domain has clock
gates (``wto_icg``, the kit's ``sg13g2_slgcp_1``). The lane and the
decimator are gated while idle, and register banks by their write enables.
Inside the lane each stage is clocked only when a voice enters it, and the
fields that pass unchanged down the pipeline are written once into rings
of gated entries and read back at the stage that needs them. The
decimator's multiply steps, results, write data and pointers, and the
configuration unit's counters and request addresses, are clocked by their
load conditions. ``scan_en`` opens every gate.

Resets
~~~~~~

Each domain has its own active-low reset pin (``core_rst_n``, ``hresetn``,
``aud_rst_n``). It is asserted asynchronously and released through a
two-flop reset synchronizer of its own domain.

Every crossing has an end in each of its two domains. An end is reset
asynchronously by its own domain's reset. It also watches the other
domain's raw reset pin through a two-flop synchronizer, and while that
indicator is asserted it clears itself synchronously and blocks its outputs.
Every pointer, toggle and handover of a crossing passes three flip-flop
stages, one more than the reset indicator, so a change that the other
domain's reset causes is always blocked before it is seen. The domains not
in reset therefore keep running without any asynchronous change to their
live logic.

============================  =================================================
reset asserted alone          effect in the domains that stay out of reset
============================  =================================================
``core_rst_n``                The AHB slave ends a waiting read with ERROR and
                              answers every later transfer to a core resource
                              with ERROR until the core is out of reset. The
                              audio side drops ``aud_valid``, refuses every
                              request without counting it, and restarts the
                              request numbering. Everything in the core,
                              pages, registers, counters and queued requests
                              included, is cleared, and the tables are no
                              longer valid.
``hresetn``                   Entries not yet taken from the write FIFO are
                              discarded, and a read in flight completes in
                              the core with its data dropped. The core's
                              configuration state is kept.
``aud_rst_n``                 The core drops its queued requests, finishes the
                              frame in the lane and the decimator's work
                              without handing any result over, and resets the
                              output buffer to two frames of zeros. Request
                              numbering restarts. An overrun refused less than
                              about 100 ns before ``aud_rst_n`` falls may not
                              be counted.
============================  =================================================

An AHB write that completes before the core reset is seen in the hclk
domain, at most three hclk cycles after assertion, is discarded with the
rest of the core's state. A sample transferred in the three aud_clk cycles
before the audio side sees a core reset is a correct sample of a finished
frame, because the output buffer's storage is not reset.

Each reset must be held for its minimum length, long enough for every clock
that sees it to assert its indicator and clear its end.

==============  ===========  ==============================================
reset           minimum      set by
==============  ===========  ==============================================
``core_rst_n``  400 ns       4 aud_clk cycles (325.5 ns) plus margin
``hresetn``     100 ns       4 hclk cycles (80 ns) plus margin
``aud_rst_n``   400 ns       4 aud_clk cycles (325.5 ns) plus margin
==============  ===========  ==============================================

In ``test_mode`` every reset synchronizer and every reset indicator is
bypassed by its own domain's reset pin, which the tester holds inactive
during shift, so no reset comes from a scan flip-flop.

Crossings
~~~~~~~~~

==================================  ===========================================
crossing                            scheme
==================================  ===========================================
AHB writes to the core              four-entry asynchronous FIFO, Gray pointers
AHB reads of core resources         toggle request with held address, data
                                    returned with a toggle acknowledge
audio request to the core           toggle, one per accepted request
overrun event to the core           toggle, one per overrun
frame handover to the audio side    toggle per half, data held in the half
half release to the core            toggle per half
reset indicators                    two-flop synchronizers of the raw pins
==================================  ===========================================

A read waits until every earlier write has been done by the access engine.
No multicycle or false path inside one clock is used. Crossings are bounded
by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Scan
----

Every flip-flop is a scan flip-flop. Chains stay within one clock domain
and hold at most about 600 flip-flops: eight chains in ``core_clk``, one in
``hclk`` and one in ``aud_clk``, on ``scan_in[9:0]`` and ``scan_out[9:0]``.
Clock gates are opened by ``scan_en``. In shift mode every clock runs at
25 MHz, with ``scan_en`` and ``test_mode`` held at 1. No chain ends on a
synchronizer's first stage, and the SRAMs are not in the chains.

Floorplan
---------

The die is exactly 4:1 with its long edges north and south. Its size
follows from the routed standard-cell area of the first full pass and the
macro area at 52% utilization, where utilization is standard cells plus
macros over the core area, without fill. The core is inset by 20.16 um east
and west and 22.68 um south, and the north margin takes the rounding to the
4:1 die. Both leave room for the power ring.

=============================  ===================================
item                           value (frozen outline, ten buses)
=============================  ===================================
standard cells, routed         662,417 um2 (run route-5)
macros                         1,478,595 um2
core                           4141.44 x 994.14 um at (20.16, 22.68)
die                            4181.94 x 1045.49 um
utilization, planned           52.00%
=============================  ===================================

The outline was fixed at RTL freeze. The trial outline before it came from
the standard-cell area after scan replacement (539,512 um2, die 4066.66 x
1016.67 um), and the clock tree, repair and antenna diodes then added about
a fifth to that area. Macros take 36% of the core, so every 0.041 mm2 of
cells is one point of utilization.

The four table SRAMs line the north edge of the core, flush with it, in the
order ``u_table_e0``, ``u_table_e1``, ``u_table_o0``, ``u_table_o1`` from
west to east, with their pins facing south. Each bank's multiplexer and
SEC-DED decoder sit under their pair and the crossfade at the centre. The
south edge holds ``u_param_lo``, ``u_phase`` and ``u_param_hi`` under the
western two thirds of the table row, around the lane's front end, and ``u_delay``
under its east end beside the decimator, all mirrored so that their pins
face north. The gaps between macros in a row are 20 um and are closed by
blockages, and every macro has a 10 um keep-out. The AHB slave and the
configuration unit sit at the west end, the output buffer at the east end.

Every read capture register is placed in the rows beside its macro's
keep-out, under its data pin, before global placement. Left to the placer
it follows its loads, and the macro's weak output then drives a long wire in
a path that has about 1.3 ns to spare.

Pins are on Metal3 at a 2.52 um pitch, centred on the channel: on the west
edge the clocks other than ``aud_clk``, all three resets, the AHB port and
scan, and on the east edge ``aud_clk`` and the audio port. The north and
south edges have no signal pins.

Power grid
~~~~~~~~~~

VDD and VSS have Metal1 followpins in the rows and TopMetal1 stripes 4 um
wide at a 50.4 um pitch over the whole die, which are the block's supply
pins for the chip's TopMetal2 straps. Metal5 stripes 4 um wide at a 40 um
pitch run over each SRAM row and join the macros' Metal4 supply pins
(``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS). The channel has no
Metal5 stripes, because Metal5 carries the clock trunks and the long
buses. The ring is on Metal5 and TopMetal1, and the block contains no
TopMetal2.

Decoupling and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are placed after
global routing and before the detailed routing, so that the router sees
them. Each free row segment keeps at least a third of its sites, and at
least nine, free at its east end for the hold cells of the ECO stage, and
no decap is placed within 10 um and three rows of a cell on a clock trunk,
where the trunks' antenna diodes need the room. The ECO stage removes only
the fill cells.

Spare-cell groups are spread over the logic channel in two staggered rows,
so that every point of the channel has a group within about 150 um. Each
group holds two inverters, a NAND2, a NOR2, a MUX2 and a buffer with their
inputs on tie cells and their outputs open, and a scan flip-flop with
reset of the domain around it. The flip-flop is clocked by a leaf of its
domain's tree and stitched into that domain's chain, never at its end, so
that it passes every scan, clock and setup check like any other register.
A later change can then be made on Metal1 to Metal5 and their vias alone.

Clock tree
~~~~~~~~~~

The core tree starts at the west pin. Every clock net above the leaf level
is routed on Metal4 and Metal5 at double width and double spacing. Leaf
clusters hold at most 8 sinks because of the library's fanout limit of 8,
and a clock net that the tree builder leaves with more loads is split
behind ``sg13g2_buf_8`` buffers. The root, branch, leaf-cluster and repeater
buffers are ``sg13g2_buf_4``, with a repeater every 200 um, and the tree is
balanced with ``sg13g2_buf_2``. A tree buffer whose net needs it for its
slew is made stronger. Each SRAM's clock pin has an ``sg13g2_buf_8`` of its
own, fed from the ungated tree, which clocks the macro ahead of the
registers within the skew window.
Core skew over every sink, macro clock pins included, stays within 0.6 ns,
and clock transition within 0.4 ns at every corner. ``hclk`` and
``aud_clk`` get small local trees under the same rules.

The trunks are routed before the signal nets, on their own and with Metal4
as the lowest routing layer, so that each trunk pin is reached by a via
stack. The signal nets are then routed around them at double spacing. The
clock-layer report fails a trunk wire below Metal4 unless it is at most
2 um long and ends within 2 um of a pin of its net.

Timing budgets
~~~~~~~~~~~~~~

At the slow corner the 1024-word macros take 7.27 ns from clock to output,
8.09 ns with the 1.113 late derate, which leaves about 1.3 ns of the 10 ns
cycle, less the 0.3 ns of setup uncertainty and the capture register's
setup, for the wire to the capture register. The 256-word macros leave
about 3.5 ns.

The macros' inputs need hold of 1.05 ns on data and mask pins and 0.85 ns
on address pins at the slow corner, and 0.41 and 0.34 ns at the fast one,
against about 0.4 ns for the control pins. A register's clock-to-output
covers about 0.37 ns of it. The rest is paid by delay cells on the inputs,
placed by hold repair at both corners, and by any early clocking of the
macros within the skew window.

Planned size
------------

The planned size is about 30,000 logic cells of the synthesized netlist,
macros, buffers and ties excluded. ``NUM_BUSES`` is fixed from the first
synthesis, within 6 to 10, as the value that comes nearest to that size.
