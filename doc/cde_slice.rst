=========================================
cde_slice: hybrid dispersion equalizer
=========================================

``cde_slice`` is one slice of the chromatic-dispersion equalizer of a 400G
coherent metro DSP. It takes whole overlapped blocks of 64 complex samples,
four samples a cycle, and returns 48 - E equalized samples a block, where E is
the number of edge taps (``EDGE_TAPS``). A 64-point FFT, a per-bin complex
multiply and a 64-point IFFT apply the central 17 taps. A time-domain FIR
applies the E outer taps. The two results are summed, rounded and saturated
to 8-bit I/Q. The block is hardened flat on ASAP7 at 1.125 GHz.
A 1.25 GHz grade in the same outline has budgets of its own (1.25 GHz grade).

This document is the specification. It refines the plan (Candlefish-CDE
architecture) and keeps its names. Targets come from the Requirements
(Candlefish-CDE requirements, Targets). The reference model in
``model/cde_model.py`` implements every arithmetic rule below, and the RTL
must match it bit for bit.

Notation: ``sat_w(v)`` clamps v to the w-bit two's complement range.
``rnd_s(v)`` is ``floor((v + 2**(s-1)) / 2**s)`` for s > 0 and v itself for
s = 0: add half an LSB, then truncate toward minus infinity, so ties go toward
plus infinity (Requirements, Function). A requantization is always
``sat_w(rnd_s(v))``, in that order, on I and Q separately.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``EDGE_TAPS`` (E)
     - 4 (2 allowed)
     - edge taps, in symmetric pairs; E/2 tap values h_p, p = 1..E/2
   * - ``LATENCY``
     - 115
     - cycles from a block's first input beat to its first output beat
   * - ``N0`` = 8 + E/2
     - 10
     - first sample index of a block that is output
   * - ``NOUT`` = 48 - E
     - 44
     - samples output per block
   * - ``NBEAT`` = ceil(NOUT/4)
     - 11
     - output beats per block

``EDGE_TAPS`` is a localparam of ``cde_pkg``, taken from the define
``CDE_EDGE_TAPS`` when it is given (4 otherwise). The plan set it at the
first synthesis to land nearest 52,000 cells: that synthesis gave 38,378
cells at E = 2 and 41,986 at E = 4 (see Size), so E = 4. The slice then
outputs 44 new samples a 16-cycle block (2.75 a cycle, 3.09 GS/s), which
the requirements accept (Requirements, Function: 2 to 4 edge taps).
``LATENCY`` does not depend on E.

Ports and framing
=================

The ports, the block framing, the input errors, the register map, the
handshakes and the reset behaviour seen at the ports are specified in the
interface document (cde_slice interface). This specification covers the
design behind them. Data words keep the port format inside the slice:
sample lane s in bits [16s+15:16s], I in the upper byte and Q in the lower,
each 8-bit two's complement.

Arithmetic
==========

Word lengths
------------

.. list-table::
   :header-rows: 1

   * - signal
     - I and Q bits
     - binary point
   * - input and output samples
     - 8
     - integer
   * - FFT input (x * 4)
     - 10
     - 2 fraction bits
   * - every internal FD word
     - 10
     - fixed by the scaling schedule
   * - bin coefficient c_k
     - 8
     - 7 fraction bits (value c/128)
   * - edge tap h_p
     - 8
     - 7 fraction bits
   * - twiddle factor
     - 10
     - 8 fraction bits (value w/256)

Twiddle factors. For index i, ``TW(i) = (floor(256 cos(2 pi i/64) + 0.5),
floor(-256 sin(2 pi i/64) + 0.5))``, which is W64^i = e^(-j 2 pi i/64). The
IFFT uses the conjugate, ``(TW_re(i), -TW_im(i))``. The range of each part is
-256..256, which fits 10 bits.

Complex twiddle multiply of data a by twiddle w:
``re = sat10(rnd8(a_re w_re - a_im w_im))``,
``im = sat10(rnd8(a_re w_im + a_im w_re))``. A product can exceed 10 bits
(the sum of the magnitudes of ``a_re`` and ``a_im``, up to 1023, times 181/256), so the saturation is needed.

Radix-4 butterfly of inputs a0..a3 with stage shift s, forward:
``b_k = sat10(rnd_s(sum_i a_i (-j)^(i k)))`` for k = 0..3. The IFFT uses
(+j)^(i k). The sums are exact (12 bits) before ``rnd_s``.

Scaling schedule (shift s of each butterfly stage):

.. list-table::
   :header-rows: 1

   * - transform
     - stage 1
     - stage 2
     - stage 3
     - total
   * - FFT
     - 2
     - 1
     - 1
     - divide by 16
   * - IFFT
     - 1
     - 1
     - 0
     - divide by 4

FFT times IFFT is 64 * 64 / (16 * 4) = 64, which the unnormalized DFT pair
needs, so the FD path has unit gain and its output keeps 2 fraction bits.
The schedule keeps a noise-like input of 1/4 full-scale rms at about 64 LSB
rms inside both transforms, 18 dB below saturation. A full-scale tone or
constant saturates at its bin; every stage saturates, so no stage wraps.
The schedule is ``FFT_SHIFT`` and ``IFFT_SHIFT`` in ``cde_pkg`` and in the
model.

Bin multiply: ``Z_k = sat10(rnd7(X_k c_k))`` (complex product, I and Q
separately), with c_k = 0 when the block's page is not valid.

Edge taps: ``t[n] = sum_p h_p (x[n - 8 - p] + x[n + 8 + p])`` in full
precision, with the pre-add of 9 bits and the product exact; h_p = 0 when the
block's page is not valid. Indices wrap modulo 64, which only touches
discarded samples.

Sum: ``y[n] = sat8(rnd7(32 * f[n] + t[n]))``, where f[n] is the IFFT output
(10 bits, 2 fraction bits). This is the only rounding of the TD path.

FFT dataflow
------------

Sample index n = 16q + 4i + b and bin index k = k1 + 4 k2 + 16 k3, with q,
i, b, k1, k2, k3 in 0..3. Then W64^(nk) = W4^(q k1) W64^((4i + b) k1)
W4^(i k2) W16^(b k2) W4^(b k3), and the transform runs in three radix-4
stages on four lanes, 16 cycles a block. "Cycle c" is the word index within
the block, 0..15.

1. Input in lane order: cycle m = 4i + b, lane q carries x[16q + m] (times
   4, as 10 bits). Butterfly across the lanes (stage shift ``FFT_SHIFT[0]``)
   gives lane k1. Twiddle TW(k1 m) on lane k1 at cycle m; lane 0 needs none.
2. Transpose by blocks of 4 cycles: input lane k1, cycle 4i + b goes to lane
   i, cycle 4 k1 + b. Butterfly across the lanes (``FFT_SHIFT[1]``) gives
   lane k2. Twiddle TW(4 b k2) on lane k2 at cycle 4 k1 + b; lane 0 needs
   none.
3. Transpose by single cycles within each group of 4: input lane k2, cycle
   4 k1 + b goes to lane b, cycle 4 k1 + k2. Butterfly across the lanes
   (``FFT_SHIFT[2]``) gives lane k3.

Output ("bin order"): cycle c = 4 k1 + k2, lane k3 carries X[k1 + 4 k2 +
16 k3]. Bin k therefore sits at cycle ``4 (k mod 4) + (k div 4) mod 4``, lane
``k div 16``.

A transpose of 4 lanes by blocks of D cycles (D = 4 or 1) is a
delay-switch-delay network: input lane j is delayed by j D cycles, output
lane t takes input lane (p - t) mod 4 where p is the index of the current
D-cycle slot within the 4 D-cycle group, and output lane t is then delayed by
(3 - t) D cycles. Its latency is 3 D cycles and it holds 12 D words.

IFFT dataflow
-------------

The IFFT takes bin order and returns lane order, with conjugate twiddles and
the (+j) butterfly:

1. Cycle 4 k1 + k2, lane k3 carries Z[k1 + 4 k2 + 16 k3]. Butterfly across
   the lanes (``IFFT_SHIFT[0]``) gives lane b. Conjugate twiddle TW(4 b k2)
   on lane b at cycle 4 k1 + k2; lane 0 needs none.
2. Transpose by single cycles: lane b, cycle 4 k1 + k2 goes to lane k2,
   cycle 4 k1 + b. Butterfly across the lanes (``IFFT_SHIFT[1]``) gives lane
   i.
3. Transpose by blocks of 4: lane i, cycle 4 k1 + b goes to lane k1, cycle
   4 i + b = m. Conjugate twiddle TW(k1 m) on lane k1 at cycle m; lane 0
   needs none. Butterfly across the lanes (``IFFT_SHIFT[2]``) gives lane q.

Output: cycle m, lane q carries f[16q + m], lane order, the order of the FFT
input.

Each transform has two twiddle stages of three complex multipliers, lanes 1
to 3 (design review DR-3).

Time-domain path in lane order
------------------------------

Output sample n = 16q + m needs x[n +- (8 + p)]. The history of a block is
read once, 16 reads, in the order of virtual words v = 8 - E/2 .. 23 - E/2:
word v mod 16, with words read after the wrap (v >= 16) rotated by one lane
(lane q takes lane q + 1 mod 4). Virtual word v, lane q is then x[16q + v].
The first E words read are held, rotated once more, and extend the sequence
to v = 24 - E/2 .. 23 + E/2; they are loaded into the hold register E cycles
after they are read, since the previous block's last outputs still use the
held set. With r = v - (8 - E/2) the position in that sequence, output m
on lane q takes the + side of pair p from lane q at r = m + E/2 + p and the
- side from lane (q - 1) mod 4 at r = m + E/2 - p. The rotation and the bank
select sit in the history read cycle.

Overlap-save discard
--------------------

Sample n of a block is output when N0 <= n <= N0 + NOUT - 1, that is
n = 8 + E/2 .. 55 - E/2.

Pipeline
========

A free-running 16-cycle frame counter runs in clk_core from reset.
``u_iro`` reads natural beats in the order 4 (t mod 4) + t div 4, t =
0..15, so beat 12 is read in read cycle 3. A block's read may start at the
first frame start after its beat 9 has been written, since every beat is
then read after its write; the wait from that point is 0 to 15 cycles.
Every unit after ``u_iro`` sees blocks only at its own fixed frame phase.
``u_oro`` absorbs the wait and starts each block's output at ``LATENCY``.

A block takes one of the four slots of ``u_iro_ram`` at its ``in_sob``. The
slot advances when the open block completes or starts its read, so a block
dropped before its read started gives its slot to the next block, and a
burst of aborted blocks never reaches a slot that a complete block is
still reading. A block dropped after its read started flows on, and
``u_oro`` gives no output for it. Two blocks never want the same frame:
a block that completes opened at least 16 cycles after the previous one,
and a block that was dropped before its read gave up its frame.

Each read frame carries a record (``frame_rec_t``: active, dropped, wait,
page tag) that ``u_iro`` writes and the later units read at fixed frame
offsets: ``u_cmul`` and ``u_td`` take the page tag, ``u_oro`` the wait and
the dropped flag.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - cycles
   * - ``u_in``
     - port registers, framing, error detection, page tag
     - 2 (``LAT_IN``)
   * - ``u_iro``, ``u_iro_ram``
     - natural beats in, lane order out, 4x4 corner turn
     - 16 (``LAT_IRO``): 10 until the read may start, then address, macro,
       landing register, corner turn of 3, output register
   * - wait
     - frame alignment, taken back by ``u_oro``
     - 15 (``WAIT_MAX``)
   * - ``u_fft``
     - forward transform: butterfly 2, twiddle 3, transpose 12, butterfly
       2, twiddle 3, transpose 3, butterfly 2
     - 27 (``LAT_FFT``)
   * - ``u_cmul``, ``u_coef_ram``
     - bin multiply: read and landing 2, product, sum, saturate
     - 5 (``LAT_CMUL``)
   * - ``u_ifft``
     - inverse transform, one register more after the 12-cycle transpose
     - 28 (``LAT_IFFT``)
   * - ``u_hist``, ``u_hist0_ram``, ``u_hist1_ram``
     - input history, read E + 5 cycles before the IFFT output
     - parallel
   * - ``u_td``
     - edge taps: window, pre-add, product, sum
     - parallel
   * - ``u_sum``
     - sum, round, saturate, discard
     - 2 (``LAT_SUM``)
   * - ``u_oro``, ``u_oro_ram``
     - corner turn, write, wait for the last beat read, address, macro,
       landing, output register
     - 20 (``LAT_ORO``)
   * - total
     -
     - 115 (``LATENCY``), against the limit of 130

The figures are the constants of ``cde_pkg``. The FFT, IFFT and bin
multiply stop elaboration when their pipeline depth differs from their
constant; the other units derive their timing from the constants.

Memories
========

All five are two-port register files of the kit (one write port, one read
port), behind the wrappers ``cde_rf64x64`` and ``cde_rf128x64``. Read data
appears after the read clock edge that samples ``ren_in`` and ``raddr_in``
(218 ps typical, timed with a 10% derate) and lands in a register beside the
macro. Only the history bank select and lane rotation may stand before that
register. A write and a read of the same word in the same cycle never
happen. The memories have no reset, and no output depends on a word that was
not written.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - content
     - write clock
     - read clock
   * - ``u_iro_ram``
     - fakeregfile_64x64
     - 4 input blocks, natural beats, address slot * 16 + beat
     - clk_core
     - clk_core
   * - ``u_hist0_ram``, ``u_hist1_ram``
     - fakeregfile_128x64
     - lane-order input words, bank = block parity, 8 blocks a bank
     - clk_core
     - clk_core
   * - ``u_coef_ram``
     - fakeregfile_64x64
     - word page * 16 + c, lane k3 in bits [16 k3 + 15 : 16 k3], I upper
     - clk_cfg
     - clk_core
   * - ``u_oro_ram``
     - fakeregfile_64x64
     - 4 output blocks, natural beats of 8-bit I/Q
     - clk_core
     - clk_core

Configuration
=============

``u_cfg`` decodes the register map of the interface document. It takes a
request at the first clk_cfg edge that samples ``cfg_req`` high and
``cfg_ack`` low, performs it in that cycle and raises ``cfg_ack`` from a
register, except for an ``ERR_CLEAR`` of a clk_core bit, whose
acknowledge waits for the clear handshake below. A write to ``BIN[k]``
becomes one masked write of ``u_coef_ram`` at word page * 16 + c, lane k3,
with c = 4 (k mod 4) + (k div 4) mod 4 and k3 = k div 16. Reads of
``STATUS`` and ``ID`` and writes to them follow the map: both are read-only,
so a write to either is refused. A new swap or clear request waits until
the acknowledge of the previous one has fallen, and in release 2.2 also
until the core is seen to hold that request low (Pages and the swap).

Pages and the swap
------------------

``u_cfg`` alone owns the active page number and page-valid. Writes to
``BIN`` and ``TAP`` go to the inactive page. The inactive page keeps a
written bit for each of its 64 bins and E/2 taps; all are cleared when it
becomes inactive and at reset.

Writing ``CTRL`` bit 0:

- with any written bit clear, the swap is refused: ``ERR_SWAP`` is set and
  nothing else changes.
- otherwise ``swap pending`` is set, and ``u_cfg`` raises ``swap_req`` with
  the new page number, both held. The core takes them through two-flop
  synchronizers. From the rising edge of the synchronized request, every
  block that opens at ``u_in`` is tagged with the new page and page-valid.
  The core raises ``swap_ack`` once no block tagged with the old page is
  left before the end of ``u_td``. It does so by waiting a fixed drain time
  ``T_DRAIN`` (``cde_pkg``) after the switch, which is longer than any
  block stays between opening at ``u_in`` and leaving ``u_td``. ``u_cfg``
  sees the synchronized ``swap_ack``, makes the new page active and valid,
  clears ``swap pending`` and the new inactive page's written bits, and
  drops ``swap_req``. The core drops ``swap_ack`` when it sees the request
  low.

In release 2.2 the core also returns its synchronized request
(``swap_seen``) to clk_cfg through a two-flop synchronizer. ``u_cfg``
starts a request only when it sees both ``swap_ack`` and that level low, in
samples taken at least one clk_cfg edge after the previous request fell,
and so not before the second clk_cfg edge after it leaves reset. The core's
view of a fall reaches ``u_cfg`` within five clk_core periods (the two
crossings' budgets, two synchronizer flops and one edge of metastability),
4.0 ns, which is less than the clk_cfg period, so such a sample shows the
core's own view of the fall. Release 2.2 therefore needs clk_cfg's
period above five clk_core periods. A low acknowledge alone does not show
that the core has seen the previous request fall, because the core holds
``swap_ack`` low for the whole drain while it still sees the request high.
Two cases need the rule: a reset of clk_cfg alone with clk_core stopped
inside a drain, and a core that takes the old request again as it leaves a
reset of its own while ``u_cfg`` drops that request. With the rule the next
request waits until the core sees the old one low, so the core sees the new
one rise, loads its page and taps and drains in full. The old request's
drain runs on after the core sees that request low, and the new request may
rise in the cycle in which that drain ends: in release 2.2 the end of a
drain acknowledges nothing in a cycle of a rise, so the core acknowledges a
request only at the end of the drain begun at its own rise. In normal
operation the level falls one clk_core cycle before the acknowledge, so the
rule lengthens no bound. In earlier releases the core could take the new
request for the one that it held, load nothing and acknowledge it at the
end of the old drain, and the end of a drain in the cycle of a rise
acknowledged the new request at once.

While ``swap pending`` is set, writes to ``BIN``, ``TAP`` and ``CTRL`` are
not performed; they are acknowledged and set ``ERR_WRITE``.

After reset no page is valid: ``u_cmul`` and ``u_td`` use zero coefficients
until the first swap, so the output is zero while ``out_valid`` still follows
the blocks.

Each block carries its tag (page, page-valid) from ``u_in`` to ``u_cmul``
and ``u_td``. Tap values cross as held data: ``u_cfg`` presents the
requested page's taps on ``swap_taps`` and holds them while the request is
up, and ``u_ctrl`` copies them into its own register for that page on the
rising edge of the synchronized ``swap_req``. ``u_td`` reads only those
clk_core copies, selected by the block's page.

Restoring the page after a core reset
-------------------------------------

The core's tag for new blocks (``cur_tag``: page and page-valid) crosses
back to clk_cfg through two-flop synchronizers. ``u_cfg`` says that the
core has lost the page when its own page is valid and the synchronized tag
is not valid or names the other page. If no swap is pending and no restore
is pending, it then sets ``restore pending`` and sends the active page's
number and taps again through the swap handshake: the same ``swap_req``,
``swap_page``, ``swap_taps`` and ``swap_ack``, with the same drain before
the acknowledge. ``u_ctrl`` is unchanged and cannot tell a restore from a
swap.

Each request carries one page, chosen when the request starts: the inactive
page if a swap is pending then, else the active page. The choice is
registered one clk_cfg cycle before ``swap_req`` rises and held until the
next request starts, so ``swap_page`` and ``swap_taps`` are held whenever
the core can see the request rise, also by a core that leaves reset just as
the request falls. The acknowledge of a request makes its page active if it
is not already, so a swap completes and a restore changes nothing. With
them goes ``swap_valid``, which is 0 after a reset of clk_cfg until the
first request starts and 1 from then on. The core tags new blocks with it as
their page-valid bit, so a request that the core still sees rise after a
reset of clk_cfg alone (clk_core stopped between its synchronizer's two
flops) makes no page valid and reads no coefficient word. When the
acknowledge of a restore is seen, ``restore pending`` clears and nothing else
changes: the active page, its valid bit and the written bits of the
inactive page stay as they were. The acknowledge of a swap completes the
swap as above, and also clears ``restore pending``, since the core then
holds the new active page.

``u_ctrl`` loads the tag and the taps, and restarts its drain count, on
every rise of the synchronized request, and raises ``swap_ack`` only while
the request is still high and a whole ``T_DRAIN`` has passed since the last
rise. A request that falls and rises again during a drain, as after a
second reset of clk_core, is therefore loaded again and drained in full.

``BIN`` and ``TAP`` writes go on during a restore, because they write the
inactive page and the restore sends the active one. A ``CTRL`` swap taken
while a restore is pending sets ``swap pending`` as usual, so later writes
are refused. If the restore's request has not started yet, the swap's
request goes in its place and its acknowledge ends the restore. Otherwise
the swap's request follows the restore's acknowledge. ``STATUS`` bit 3 shows
``restore pending``, or a loss that ``u_cfg`` sees while no swap and no
restore is pending, so the bit rises one clk_cfg cycle before ``restore
pending`` does and never falls in that cycle.

The loss is seen through the synchronizers, so the condition is a level:
a second loss while a restore is on its way, or during its drain, starts
another restore once the first one's acknowledge is seen. A mixture of old
and new tag bits for one clk_cfg cycle can only start a restore of the page
that is already active, which the core loads again with the same taps.

Timing of a restore. The interface document (Reset) defines a reset seen by
clk_core alone at the ports. For a short pulse the core's reset may begin
only after ``rst_n`` rises, at most four clk_core edges later (two
synchronizer flops, one edge of metastability and the input's budget of one
period). ``u_cfg`` sees the
lost tag at most three clk_cfg edges after that plus the crossing's budget
of one clk_core period, sets ``restore pending`` at the next edge, chooses
the page at the next and raises ``swap_req`` at the one after. The core sees
the request rise at most three clk_core edges after that plus the
crossing's budget, and loads the tag at the next. In all, the load comes at
most 6 x 5 ns + 10 x 0.889 ns = 38.9 ns after ``rst_n`` rises, which is
within 44 clk_core periods. The bound holds for any clk_cfg period up to
5 ns (in release 2.2, above five clk_core periods), since a faster clk_cfg
only shortens the six clk_cfg periods. Every block whose ``in_sob`` is sampled at or
after the 48th rising clk_core edge after ``rst_n`` rises is therefore
tagged with the active page and bit-exact, with four edges to spare. A
block before it comes out as zeros, as after any reset without a page, or
bit-exact if the restore reached it. With clk_cfg stopped, the restore
starts when clk_cfg runs again, and the same count of six clk_cfg and ten
clk_core periods runs from its first rising edge.

A second reset at the acknowledge. A second reset of clk_core alone can
fall after the core has raised ``swap_ack`` for a restore and before
``u_cfg`` has taken it. The acknowledge can still be taken, since it may
cross before the core's reset clears it, and the restore then ends. If
``swap_req`` is still high when the core leaves reset, the core sees it rise
again and loads the page, so it holds the page when bit 3 falls. If
``swap_req`` falls first, the core has no page. The core's reset clears the
tag and the acknowledge at the same edge, and ``u_cfg`` takes the
acknowledge only if its first synchronizer flop caught it before then, so
it does so at most two clk_cfg edges after the core's reset begins. It sees
the loss at most three clk_cfg edges plus the crossing's budget after that
begin, as for a first reset, sets ``restore pending`` again at the next edge
and sends the page as above. The timing of a restore therefore holds from
the last rise of ``rst_n``. Bit 3 shows the seen loss in the cycle between
the two restores, so in this case only a read taken before the loss is
seen, which is before the sixth rising clk_cfg edge after ``rst_n`` falls,
can show it clear.

``restore pending`` is set at most four clk_cfg edges after the core's reset
begins, plus the crossing's budget. The core's reset begins at most four
clk_core edges after ``rst_n`` falls, so a ``STATUS`` read taken at or after
the sixth rising clk_cfg edge after ``rst_n`` falls shows it. It clears four clk_cfg edges after the
core's acknowledge, which comes ``T_DRAIN`` + 1 clk_core cycles after the
load. A read taken five clk_cfg edges after the acknowledge or later shows
it clear, unless the core has lost the page again.

Release 1.0 had no restore. After a reset seen by clk_core alone, with no
swap pending, its blocks used no valid page until the host wrote all 64
bins and the taps into the inactive page and swapped, while ``STATUS`` bit 3
read 0 and bit 1 still showed the page as valid.

Sticky errors and their clear
-----------------------------

``ERR_WRITE`` and ``ERR_SWAP`` live in clk_cfg. ``ERR_ABORT`` and
``ERR_STRAY`` are set and held in clk_core, and cross to clk_cfg as levels
through two-flop synchronizers. A clk_core reset clears them, but a block
that the reset cuts can set one in the cycles before
the reset takes effect, and that pulse can cross. A ``STATUS`` read taken
before the sixth rising clk_cfg edge after ``rst_n`` falls may therefore show
it, and later reads do not.

A write of ``ERR_CLEAR`` clears the clk_cfg bits at once. For the clk_core
bits it starts a four-phase clear handshake: ``u_cfg`` raises ``err_clr_req``
with a held mask (two bits, three from release 2.1 with ``ERR_SAT``); the core, on the rising edge of the synchronized
request, clears the masked bits once, where an error event in the same cycle
wins, and then raises ``err_clr_ack``; ``u_cfg`` drops the request on the
synchronized acknowledge and only then acknowledges the host's write. The
core drops ``err_clr_ack`` when it sees the request low. An error that
arrives after the clear cycle stays set. The write's ``cfg_ack`` therefore
waits for clk_core, which must be running.

In release 2.2 the clear request starts on the swap's rule: ``u_cfg``
raises ``err_clr_req`` only when it sees ``err_clr_ack`` and the core's
synchronized request (``clear_seen``) low, in samples taken at least one
clk_cfg edge after the previous request fell, and not before the second
clk_cfg edge after it leaves reset. It takes the acknowledge only together
with ``clear_seen`` high, both in samples taken at least one clk_cfg edge
after the request rose. The core acknowledges two clk_core cycles after any
rise of its synchronized request, also after a rise from a first stage that
still held a request withdrawn by a reset of clk_cfg alone, and such an
acknowledge is never taken for the new request. The acknowledge's
synchronizer reads 0 for two clk_cfg cycles after a reset of clk_cfg,
whatever the core holds. In earlier releases a clear taken in that time
after a reset of clk_cfg alone completed on the acknowledge that the stopped
core still held from the previous clear, with no bit cleared.

Reset
=====

``rst_n`` is synchronized into each clock by two flops (``cde_rst_sync``)
and then acts as a synchronous reset. The minimum pulse is 20 ns (four
clk_cfg cycles) with both clocks running. Every clock gate's enable includes
its domain's reset, so that registers behind gates see it (design review
DR-5).

A reset of both domains clears every control register. Memories keep
their contents, but no output reads a word that was not written since
reset.

A reset seen by clk_core alone (a pulse shorter than a clk_cfg cycle, or
clk_cfg stopped) drops every block in flight and clears the core's page copy
and its sticky errors. A swap that is pending in ``u_cfg`` completes once the
core leaves reset, since its synchronizer then sees the request rise. If no
swap is pending and ``u_cfg`` holds a valid page, ``u_cfg`` restores that
page to the core without any host access (Restoring the page after a core
reset). A request that was up when the core's reset began is seen to rise
again when the core leaves reset, and is served again with the same page.

A reset seen by clk_cfg alone (clk_core stopped) clears the pages, the taps,
the written bits, the sticky clk_cfg errors, any pending swap and any pending
restore, and ``swap_valid``. The core
keeps its page copy and its copies of the taps, so blocks stay bit-exact
with that page until the host writes it again. The reset makes page 0
active and page 1 inactive, so the host can write the core's page only when
the core holds page 1. A core that holds page 0 keeps it until the next
swap. Output is defined again after the next swap. In release 2.2 a request
that the stopped core still sees high, or a clear that it still
acknowledges, holds off the first swap or clear after the reset until
clk_core runs and the core sees that request low.

``out_data`` is zero from the first clk_core edge of a reset, like
``out_valid``. In release 1.0, ``u_oro`` loaded one last beat into
``out_data`` at that edge when a reset came while beats flowed, so for one
cycle ``out_data`` was not zero while ``out_valid`` was low (design review
E-8).

``ID`` bits [7:4] hold the revision of the design: 3 for release 2.2, which
gates the register files' clocks and returns the core's synchronized
requests to clk_cfg; 2 for release 2.1, which adds ``ERR_SAT``; 1 for
releases 1.1 and 2.0, which add the restore and the ``out_data`` fix; and 0
for release 1.0.

While its domain is in reset, ``u_in`` ignores beats and ``u_cfg`` ignores
``cfg_req``. The interface document gives the edge from which each port
takes transfers after reset.

Scan and clock gating
=====================

Every flop is a muxed-D scan flop (SDFHx1, whose only output is QN, so a
chain inverts at every flop). There are 8 chains: chains 0 to 6 hold the
clk_core flops and are balanced to within 5%; chain 7 holds the clk_cfg
flops (design review DR-11). Chains never cross clocks. The scan ports stand
in the RTL with ``scan_out`` tied low and are stitched after placement by
location.

Clock gates are ICGx1 cells behind the wrapper ``cde_icg``, with SE on
``scan_en``. Each unit's pipeline registers are gated by that unit's
block-in-flight enable, and page and tap registers by their write enables.

A unit's pipeline gate is open from the cycle in which a block's first word
reaches the unit to the cycle before its last word leaves it, and while
``rst`` is high. It is closed in every other cycle. The turn registers of
``u_iro`` are open from the first cycle of a block's read frame to the end
of the frame after it, 32 cycles, since their enable is the active bit of
the current and the previous frame record, which change only at a frame
end. The corner turn reads by frame, and its last word leaves in the sixth
cycle of the next frame. The held set and the taps of ``u_td`` load once a
block, in the cycle in which ``u_hist`` presents history word E - 1 and in
the cycle after. The read registers of ``u_oro`` are open from the block's
first read, ``ORO_READ_TO_OUT`` cycles before its first output beat,
through the cycle of its last output beat, so that ``out_data`` returns to
zero. The data register of ``u_in`` is open in the cycle after each input
beat. ``u_hist`` opens its write register while a block's 16 words arrive
from ``u_iro``, and its landing register while the block's 16 history words
are read. The project's clock-gating run (``make test-gating``) holds every
gate to these rules in each cycle of the bench's runs.

Synchronizers
=============

All crossings use ``cde_sync2`` (two flops) or are held data qualified by a
synchronized handshake:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``rst_n``
     - pin
     - both
     - reset synchronizer
   * - ``swap_req``
     - clk_cfg
     - clk_core
     - synchronizer
   * - ``swap_page``
     - clk_cfg
     - clk_core
     - held data, qualified by ``swap_req``
   * - ``swap_ack``
     - clk_core
     - clk_cfg
     - synchronizer
   * - ``err_clr_req``, ``err_clr_mask``
     - clk_cfg
     - clk_core
     - synchronizer; held mask qualified by it
   * - ``err_clr_ack``
     - clk_core
     - clk_cfg
     - synchronizer
   * - ``ERR_ABORT``, ``ERR_STRAY``, ``ERR_SAT`` (release 2.1)
     - clk_core
     - clk_cfg
     - synchronizer (levels)
   * - ``swap_taps``
     - clk_cfg
     - clk_core
     - held data, loaded by the synchronized ``swap_req``
   * - ``cur_tag`` (page, page-valid)
     - clk_core
     - clk_cfg
     - synchronizer (levels), one for each bit; read only as the lost-page
       condition, which a mixture of old and new bits can only delay or
       repeat
   * - ``swap_seen``, ``clear_seen`` (release 2.2): the core's synchronized
       ``swap_req`` and ``err_clr_req``
     - clk_core
     - clk_cfg
     - synchronizer (levels), read with the acknowledges: a new request
       starts only when both read low, and a clear completes only with
       ``clear_seen`` high
   * - ``swap_valid``
     - clk_cfg
     - clk_core
     - held data, loaded by the synchronized ``swap_req``
   * - ``u_coef_ram`` contents
     - clk_cfg
     - clk_core
     - inside the macro; qualified by the swap

Clocks and timing budget
========================

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - uncertainty setup / hold
     - source
   * - ``clk_core``
     - func
     - 888.889 ps
     - 27 / 8 ps
     - Requirements, Targets
   * - ``clk_cfg``
     - func
     - 5 ns
     - 150 / 8 ps
     - Requirements, Targets
   * - both
     - shift
     - 10 ns
     - as in func
     - Requirements, Targets (scan shift at 100 MHz)

Setup is judged at SS (0.63 V, 100 C), hold at SS and FF, with 5% OCV early
and late on cells and nets and 10% on the register files, which have a
typical view only. The two clocks are asynchronous: every path between them
passes a synchronizer or is held data (see Synchronizers) and is bounded by
``set_max_delay -ignore_clock_latency`` of one clk_core period, with its
hold check removed. ``rst_n`` is bounded the same way into its two reset
synchronizers.

A clk_core stage has 888.9 ps. Uncertainty takes 27 ps, setup of the scan
flop about 40 ps, clock-to-output of the flop 65 to 80 ps and OCV on the
unshared clock path about 15 ps, which leaves about 705 ps of logic (design
review DR-9). The RTL is pipelined for that figure:

- a radix-4 butterfly takes two stages: the pair sums with the rounding
  constant, then the final sums with shift and saturation;
- a complex multiply (twiddle 10 x 10, bin 10 x 8, edge tap 9 x 8) takes
  its products in one stage, the sums with rounding in the next and the
  saturation in a third;
- every register file's read data lands in a register beside the macro,
  with only the history bank select and lane rotation before it;
- ``in_*`` go straight into flops, and ``out_*`` come straight from flops,
  since 355 ps and 400 ps of each period lie outside the slice.

The trial placement met this with 47.7 ps to spare at SS with ideal
clocks, every one of its worst paths a single product stage (run record
01). Flops came out 94% RVT; the plan's LVT flops were not needed.

Floorplan
=========

The core is sized from the synthesized netlist so that standard cells, taps
and macros fill 53% of it (design review DR-12), with an aspect of 2.2 and
the long edge south. The die adds a margin of 2.16 um, a whole number of
rows, sites and routing tracks. At ``EDGE_TAPS`` = 4 the core is 186.5 x
84.8 um and the die 190.8 x 89.1 um.

The data runs in a U. The input and output pins and a strip of port flops
(5.4 um) lie along the south edge. Above them, a row of four register files
stands upright, west to east: ``u_iro_ram`` with its pins west, toward
``u_in`` and ``u_iro``; ``u_hist0_ram`` with its pins east and
``u_hist1_ram`` with its pins west, facing a channel of about 20 um for
``u_hist`` and ``u_td``; and ``u_oro_ram`` with its pins east. ``u_fft``
fills the west half above them, ``u_cmul`` the north centre, with
``u_coef_ram`` on the north edge, pins west, and ``u_ifft`` the east half.
``u_sum`` and ``u_oro`` sit south of the IFFT's end, near the output pins.
Macros are never rotated; a mirror about the vertical axis turns their pins
east. Each has a band on its pin side where the placer puts no logic, sized
for five hold buffers on every input pin.

Pins:

- South edge, west to east, on M5: ``in_valid``, ``in_sob``, then for
  s = 0..3 input lane s (``in_data[16s+15]`` down to ``in_data[16s]``) and
  output lane s (``out_data[16s+15]`` down to ``out_data[16s]``), then
  ``out_valid``. This is the spine's order, with input and output
  interleaved by sample lane.
- West edge, on M4: reset and scan in the southern third, the clocks in the
  middle, the configuration port in the northern third.
- North and east edges: no pins.

Signals route on M2 to M7 (M1 holds the cells' pins and rails) and clocks
on M4 to M7. The power grid has M1 and M2 rails on every row, M5 and M6
straps at 5.4 um, M7 straps of 0.544 um at 10.8 um and an M8/M9 mesh of
1.6 um straps at 7.2 um a rail; the M9 straps are the block's supply pins.
Each register file has M5 straps of its own, 0.216 um every 1.2 um a rail,
with vias onto every M4 supply bar and up to M6, clear of its pin column.
The static drop is judged with the chip's bumps as feed points, about 43 um
apart and staggered by rail (run record 07).

Clock trees
===========

Each clock gets a buffered tree built on M5 wires with a skew bound of 25
ps. The register files' clock pins are taken off the clock nets while the
trees are built, since the tree builder would give them a tree of their own
that reaches them well before the registers. Each pin then gets a buffer of
its own, fed from the ungated tree net, among the 48 nearest, whose arrival
comes nearest the registers' mean, with up to three more buffers while it
is still early. On the routed layout the registers of clk_core are clocked
320 to 355 ps after the clock pin and the register files 315 to 351 ps
(skew 39.9 ps over every sink); clk_cfg's registers 189 to 197 ps.

Threshold voltages
==================

Synthesis maps RVT, LVT and SLVT together, and placement keeps each cell's
flavour when it sizes. After routing, a scripted stage returns LVT and SLVT
cells to their RVT twins, which have the same footprint, wherever setup at
SS and hold at FF keep the flow's 10 ps margins; it times after every batch
and undoes a batch that fails. On the signed-off layout 89.3% of the cells
are RVT, 7.2% LVT and 3.5% SLVT (run record 06).

Size
====

The figure of about 52,000 cells in the requirements was an early
estimate. The full design, at the largest edge-tap count (E = 4), is about
42,000 synthesized cells, with nothing padded or cut. The specification's
limits carry that corrected size: a ceiling of 84,000 cells, twice the
planned figure, and the outline frozen at RTL freeze as a die area of at
most 17,000 um2 (the die is 190.782 x 89.100 um, 16,998.7 um2). The first
synthesis gave the following unit counts (run record 01):

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - E = 2
     - E = 4
   * - ``u_fft``
     - 15,000
     - 12,530
     - 12,007
   * - ``u_ifft``
     - 15,000
     - 12,812
     - 12,374
   * - ``u_cmul``
     - 5,000
     - 4,315
     - 4,140
   * - ``u_td``
     - 4,000 (8,000 at E = 4)
     - 4,388
     - 8,974
   * - ``u_iro``
     - 2,000
     - 958
     - 948
   * - ``u_oro``
     - 2,500
     - 1,097
     - 1,068
   * - ``u_hist``
     - 1,000
     - 398
     - 397
   * - ``u_sum``
     - 1,000
     - 677
     - 690
   * - ``u_cfg``
     - 1,500
     - 482
     - 566
   * - ``u_in``, ``u_ctrl``, top
     - 5,000
     - 716
     - 817
   * - total
     - 52,000
     - 38,378
     - 41,986

Four edge taps land nearer the early estimate, so ``EDGE_TAPS`` is 4. The
slice stays 19% under that estimate at E = 4. The transforms account for most of the
gap: a delay-switch-delay transpose holds 12 D words (960 registers for
D = 4) and each transform has six complex multipliers, about 12,000 cells
each rather than 15,000. Nothing was added to reach the estimate.

Unit interfaces
===============

Inside the slice every unit runs on clk_core unless named otherwise. ``rst``
is the domain's synchronized reset, active high and synchronous. A stream is
``valid``, ``first`` and ``data``: a block is 16 consecutive words with
``valid`` high, the first with ``first``, and successive blocks start a
multiple of 16 cycles apart. A unit's latency L means that a word presented
in cycle t leaves in cycle t + L.

Data words: lane order and natural beats of 8-bit samples use the port
format (64 bits). Internal FD words are 80 bits, lane l in bits
[20l+19:20l], I in the upper 10 bits and Q in the lower 10.

.. list-table::
   :header-rows: 1

   * - module (instance)
     - inputs
     - outputs
   * - ``cde_fft`` (``u_fft``)
     - ``i_valid``, ``i_first``, ``i_data[63:0]`` (lane order)
     - ``o_valid``, ``o_first``, ``o_data[79:0]`` (bin order), after
       ``LAT_FFT``
   * - ``cde_cmul`` (``u_cmul``)
     - stream ``[79:0]``, ``i_tag`` (``page_tag_t``, valid with
       ``i_first``), ``coef_rdata[63:0]``
     - ``coef_ren``, ``coef_raddr[5:0]``, stream ``[79:0]`` after
       ``LAT_CMUL``
   * - ``cde_ifft`` (``u_ifft``)
     - stream ``[79:0]`` (bin order)
     - stream ``[79:0]`` (lane order) after ``LAT_IFFT``
   * - ``cde_cfg`` (``u_cfg``, clk_cfg)
     - host port, ``swap_ack``, ``core_err[1:0]``, ``err_clr_ack`` (raw,
       synchronized inside)
     - host port, COEF write port (``coef_wen``, ``coef_waddr[5:0]``,
       ``coef_wdata[63:0]``, ``coef_wmask[63:0]``), ``swap_taps``,
       ``swap_req``, ``swap_page``, ``err_clr_req``, ``err_clr_mask[1:0]``
   * - ``cde_ctrl`` (``u_ctrl``)
     - ``swap_req``, ``swap_page``, ``swap_taps``, ``err_clr_req``,
       ``err_clr_mask`` (raw, synchronized or qualified inside),
       ``ev_abort``, ``ev_stray`` (one-cycle events from ``u_in``)
     - ``swap_ack``, ``err_clr_ack``, ``core_err[1:0]``, ``cur_tag`` (the
       tag for the next block that opens), ``core_taps`` (both pages)

``swap_taps`` holds tap index p (0 .. NPAIR-1, holding h_(p+1)) in bits
[p * 16 + 15 : p * 16]. ``core_taps`` holds page P, tap index p in bits
[(P * NPAIR + p) * 16 + 15 : (P * NPAIR + p) * 16].

Every unit gates its pipeline registers through ``cde_icg`` with an enable
that is high while a block is in flight in the unit, or ``rst`` is high
(Scan and clock gating gives each gate's exact rule).
Valid, first and tag registers are not gated and are reset.

1.25 GHz grade
==============

The 1.25 GHz grade is release 1.1's RTL and bench laid out afresh with clk_core
at 800 ps. The die, the pin shapes, places and order and the register files'
places stay those of release 1.0, and so do the function, clk_cfg at 200 MHz,
scan shift at 100 MHz, the latency of 115 cycles (92.0 ns, limit 130 cycles)
and 44 samples a block at four edge taps (3.44 GS/s). What changes is
clk_core's period, the synthesis by units and spare cells. Its limits are the
specification's for the grade: those of 1.125 GHz with clk_core at 800 ps and
the files' drop-analysis power times 1.25 / 1.125. These budgets precede its
first placement; a figure marked (estimate) is a planning figure that the
grade's own runs replace.

Register to register
--------------------

Setup is judged as at 1.125 GHz (Clocks and timing budget). Flop figures are
the kit's SS tables of SDFHx1 at 30 ps of clock slew, 40 ps of data slew and
1.5 fF, with clock-to-output derated by 5% (setup is not). OCV is 5% early and
late on about 150 ps of unshared clock path in the 315 to 355 ps insertion (run
record 11, estimate). The rest is divided by 1.05 to give logic at library
delay, as was the 705 ps of 1.125 GHz, which took 40 ps of setup and 65 ps of
clock-to-output. A stage has 85 ps less logic, 12%, and the flow's aim of 10 ps
above zero (``setup_margin``) comes off it too.

=====================================  =========  =========
ps                                     RVT flops  LVT flops
=====================================  =========  =========
period                                 800        800
setup uncertainty                      27         27
setup of the capturing flop            35         28
clock to output, 89.6 and 65.8 x 1.05  94         69
OCV on the unshared clock path         15         15
left, derated                          629        661
logic at library delay                 599        630
logic at library delay, 888.9 ps       684        714
=====================================  =========  =========

===============================================  ======  ======  ======  =======
stage of release 1.0, at SS                      slack   record  at 800  to gain
===============================================  ======  ======  ======  =======
twiddle product, ``u_ifft`` twiddle2, placed     +47.7   01      -41.2   51
edge-tap product, ``u_td``, placed               +48.7   01      -40.2   50
``u_td``, routed, before the return to RVT       +31.6   03      -57.3   67
whole block, routed, before the return to RVT    +33.3   06      -55.6   66
twiddle1 product of ``u_ifft``, final            +13.9   09      -75.0   85
===============================================  ======  ======  ======  =======

Slacks are in ps; "at 800" is less 88.9 ps and "to gain" adds the flow's 10 ps.
The table above assumes no skew between launch and capture; the routed slacks
that set "to gain" include the tree's (design review G-8).
The ten worst placed paths were all product stages of about 770 ps (run
record 01). Butterflies, sums, saturations and bin products therefore had over
+52.3 ps, over -36.6 ps at 800 ps (estimate). The final +13.9 ps is what the
return to RVT left, so the product stages need about 66 ps routed, 8% of their
794 ps. LVT flops at both ends give 32 ps, and at SS an LVT gate is about 24%
faster than RVT and SLVT 38% (NAND2x1, FAx1, AO22x1), so the rest needs about a
quarter of a product cone's delay on LVT (estimate). Release 1.0's routed
netlist already held 8.5% SLVT and 17.6% LVT, so the margin that LVT leaves is
about 24 ps a stage, not a factor of three (design review G-5). The twiddle and bin
multipliers take products, sums with rounding and saturation in three stages,
the edge taps products and sums in two.

================  ===================================  ==========  ===========
multiplier        instances                            cone cells  to gain
================  ===================================  ==========  ===========
twiddle, 10 x 10  12: lanes 1 to 3 of four stages      11,381      66 ps
bin, 10 x 8       4 lanes of ``u_cmul``                2,812       under 47 ps
edge tap, 9 x 8   8: 4 lanes, 2 pairs, as 9 x 4 parts  5,685       50 to 67 ps
================  ===================================  ==========  ===========

The product-stage cones, counted back from the product registers in release
1.0's final netlist (run record 11's layout, counted outside the flow), hold
19,878 of its 48,010 cells, 41%, so they cannot all be SLVT under the 35% cap.
SLVT is kept for the last compressor levels and carry chains, and LVT, which is
free, takes the rest. Each product stage then fits under the cap, since LVT
alone gives 24% where 8% is needed. The sums (a 20-bit add, 2,046 cells) and
saturations (288 cells) are planned in RVT (estimate).

Register-file reads. Read data appears 218 ps after ``rclk``, timed as 240 ps
with the 10% derate. Setup and hold at the files' pins are 50 ps, and each
file's clock lies within 12 ps of the registers' mean at the tree stage (run
record 09). A read leaves 800 - 27 - 240 - 35 - 15 = 483 ps (572 ps at
888.9 ps) before the landing register. The history bank select and lane
rotation, two 2:1 selections of about 100 ps in RVT, and 40 ps of wire across
the 20 um channel leave about 340 ps (estimate); the coefficient word fans out
in the next stage. Address, enable and write data have
800 - 27 - 94 - 50 - 15 = 614 ps. For hold a pin needs 50 + 8 + 8 (OCV) + 10
(margin) = 76 ps after its clock; an RVT flop gives 42 ps at FF and an LVT flop
33 ps, so two or three BUFx2 of 19 ps fit the band of five a pin (Floorplan).

Ports and crossings
-------------------

==========  =======  ======  ==================================================
port        outside  inside  left after uncertainty (27 ps) and the flop
==========  =======  ======  ==================================================
``in_*``    355 ps   445 ps  383 ps after setup (35 ps)
``out_*``   400 ps   400 ps  279 ps after clock to output (94 ps), for 10 fF
``cfg_*``   2.5 ns   2.5 ns  unchanged, on the 5 ns clk_cfg (150 ps uncertainty)
``scan_*``  4 ns     6 ns    unchanged, shift at 10 ns on both clocks
==========  =======  ======  ==================================================

Budgets count from the mean clock arrival, so the port buffer, the wire and a
port register's offset from the mean come out of what is left. The sign-off
holds port registers within 5% of the period, 40.0 ps; release 1.0's lay within
30.8 ps. Its worst ``out_*`` path had +249.3 ps at TT (run record 09), which
is about +45 to +60 ps at SS and 800 ps, not the +160 ps that the TT figure
suggests (design review G-3); the grade's sign-off gives +77.3 ps at SS
(run record 15). The project's clock check holds the spread over every
sink to the same 40.0 ps, against 39.9 ps in release 1.0 and 40.0 ps in release
1.1 (run record 13), so the tree must be tighter.

Every crossing path, and ``rst_n`` into its reset synchronizers, is bounded by
``set_max_delay -ignore_clock_latency`` of one clk_core period, which the
constraints take from the grade (``CDE_CORE_PERIOD_PS``): 800 ps in place of
888.889 ps, in both modes. One period still bounds them, since the argument
counts core cycles: a held word (``swap_page``, ``swap_taps``, ``swap_valid``,
``err_clr_mask``) is loaded by the synchronized request two core edges or more
after the request changes, so a word that settles within one period is settled
at its load. A restore counts one period for each crossing (Restoring the page
after a core reset): 6 x 5 ns + 10 x 0.8 ns = 38.0 ns, 47.5 periods. The load
is made at a clk_core edge, so it comes at or before the 48th edge after
``rst_n`` rises. ``u_in`` takes a block's tag in its stage 2, one edge after it
samples ``in_sob``, so a block sampled at the load's own edge already has the
restored page. Blocks from the 48th edge on therefore stay bit-exact, as the
interface states, with no edge to spare in place of four (design review G-1).
The bench's ``restore`` runs at 800 ps in the sign-off and with metastable
synchronizers in ``make test-meta-grade``; the crossings' wire budgets in the
count are argued, not simulated. The worst
shift setup, a crossing, was +502.4 ps in release 1.0 and +395.4 ps in release
1.1 (run record 13), about +413 and +306 ps at 800 ps. The specification
computes no MTBF and the kit gives no resolution constant, so none is given; a
first stage's resolution time falls from about 760 to about 670 ps.

Threshold voltages and hold
---------------------------

Synthesis maps RVT, LVT and SLVT together, and after routing the return to RVT
swaps cells back wherever setup at SS and hold at FF keep 10 ps (Threshold
voltages). SLVT stays at most 35% of cells, RVT at least 30%, LVT free
(Requirements, Targets), with leakage at TT recorded before and after.

=============  ============  =============================  ===============
figure         limit         release 1.0 placed/routed/end  grade routed/end
=============  ============  =============================  ===============
SLVT           at most 35%   9.4 / 8.47 / 3.46%             12-20 / 6-10%
RVT            at least 30%  72.5 / 73.89 / 89.31%          55-65 / 75-85%
LVT            free          18.1 / 17.64 / 7.24%           the rest
leakage at TT  on record     0.688 and 0.668 mW             0.74 and 0.70 mW
=============  ============  =============================  ===============

The shares come from run records 01, 06 and 11, the leakage (before and after)
from run record 11; the grade's are estimates. At TT an LVT cell leaks
9.5 times its RVT twin and an SLVT cell 95 times, and the files' 0.645 mW does
not change, so a point of SLVT (500 cells) adds 0.005 mW.

Hold is judged at SS, TT and FF with 8 ps of uncertainty, and the flow aims
10 ps above zero (``hold_margin``); release 1.0 had +10.6 ps at FF and +31.8 ps
at SS (run record 09). At FF clock-to-output falls from 44 ps (RVT) to 35 ps
(LVT) and 30 ps (SLVT). After the early derate, hold (5 to 7 ps), uncertainty
and 8 ps of OCV (insertion 179 ps, run record 09), a flop driving a flop keeps
+21, +11 and +5 ps from RVT, LVT and SLVT (estimate): an SLVT flop on a short
path takes a hold buffer, and a flop stays RVT unless its stage needs LVT.

Static drop and utilization
---------------------------

================================  =====================  ======================
figure                            release 1.0 (07, 09)   grade (estimate)
================================  =====================  ======================
file on two clk_core pins         6.20 + 2 or 3 mW       6.87 + 2.222 or 3.333
``u_coef_ram``                    3.74 + 2 mW            4.08 + 2.222 mW
register files in the analysis    40.5 mW                44.8 mW
block on the workload at TT       76.4 mW                about 87 mW
static drop, VDD and VSS (3%)     2.08%, 2.03%           2.4%, 2.3%
================================  =====================  ======================

A file's Liberty gives 1.345 pJ on each edge of each clock pin (run record 07),
so a file on clk_core draws 1.111 times as much at 1.25 GHz, and
``u_coef_ram``, written on clk_cfg, 1.09 times. The cells draw 1.111 times
their 35.9 mW, plus about 5% for upsizing and faster flavours. The grid and
feed points stay, so the drop grows with the current, 1.135 times, to about
2.4% on VDD (16.5 mV of 21 mV) and 2.3% on VSS, on typical-only file views.

The core keeps 186.462 x 84.780 um (15,808 um2), the files 1,264 um2 of it.
Release 1.0 had 52.93% at the floorplan (run record 11), 54.5% after the trial
placement (run record 01) and 56.9% routed (run record 09). The grade adds 1.4
to 2.7 points for 3 to 6% of upsizing at 800 ps, up to 1.8 for synthesis by
units and 0.4 of spare cells: 55 to 58% at the floorplan and 59 to 63% routed
with more hold buffers (estimates). The room is the placement's target density
of 62%, above which the placer keeps no room for repair buffers, so the
floorplan window is 53 to 62%. The requirements' start of 53% belonged to the outline fixed at RTL freeze;
the grade keeps that outline, so its start follows from its netlist and is
held to the window instead (design review G-6). Hold buffers come out of the
same room (G-9): release 1.0's repair added 2,164. Release 1.0 routed at 56.9% with no overflow,
its tightest area over ``u_hist0_ram`` at 89% of what the router can fill (run
record 07).

Spares for metal-only changes, 1% of release 1.0's 48,010 placed cells, are 24
clusters of 20 RVT cells (four INVx2, NAND2x1 and NOR2x1, three AO22x1 and
BUFx2, two SDFHx1): eight over each transform, three in ``u_td`` and in
``u_cmul``, one each by ``u_sum`` and ``u_oro``. Every input, a spare flop's
clock among them, is tied low through six TIELO cells a cluster, and the
outputs are free, so none switches.

Stable synthesis
----------------

Release 1.1's resynthesis built four twiddle multipliers another way than
release 1.0's, which left 149 product registers undecided in the sign-off's
equivalence check (run record 13). For the grade, each unit of the top is
synthesized within its own borders and the netlist is written flat for layout,
so a later functional ECO in one unit leaves every other unit cell for cell as
laid out. The cost is the optimization lost across unit ports, mostly
registered streams: little timing and 1 to 4% more cells (estimate). Both are
to be measured by a trial synthesis, in which one edit in ``u_cfg`` must leave
every other unit as in the grade's own netlist.

Results
-------

The grade's runs (run record 15) against these budgets. No placed path
missed 800 ps, so the grade needed no RTL change of its own: its RTL is
release 1.1's.

=======================================  =====================  ======================
figure                                   budget or estimate     grade
=======================================  =====================  ======================
worst placed setup at SS, ideal clocks   product stages first   +24.1 ps (edge-tap sum)
setup at SS, functional, sign-off        at least 0             +13.6 ps
``out_*`` setup at SS                    +45 to +61 ps (G-3)    +77.3 ps
hold at FF, functional, sign-off         at least 0             +8.0 ps
SLVT, routed / end                       12-20 / 6-10%          10.42 / 4.10%
RVT, routed / end                        55-65 / 75-85%         70.37 / 87.33%
leakage at TT, before / after            0.74 / 0.70 mW         0.706 / 0.676 mW
power on the workload at TT              about 87 mW            88.1 mW
static drop, VDD / VSS                   2.4 / 2.3%             2.34 / 2.28%
utilization at the floorplan             55 to 58%              54.2%
utilization routed                       59 to 63%              60.3%
hold buffers                             about 2,200            2,056
spread of clk_core over every sink, SS   at most 40.0 ps        29.2 ps
synthesis by units, cells                1 to 4% more           4.1% more, placed 0.1%
=======================================  =====================  ======================

The ``out_*`` figure is the sign-off's worst output setup at SS on the
final layout; the first layout, before the tree changed, gave +87.8 ps.
Synthesis by units cost 9.3 ps of
placed setup slack against the flat synthesis on the same RTL (+24.1
against +33.4 ps), up to 20 ps on the butterflies and the edge-tap sum.
The first layout missed the project's clock check (41.6 ps); the grade's
tree builder limits the sink slew to 30 ps (design review G-2). Hold at FF
ends 2 ps under the flow's aim of 10 ps (``hold_margin``): the return to
RVT keeps hold where it found it, +9.0 ps on the flow's extraction.

Output saturation flag (release 2.1)
====================================

Release 2.1 adds ``ERR_SAT``, ``STATUS`` bit 8, to the 1.25 GHz grade
(cde_slice interface, Output saturation): a sticky flag for an output block
that saturated, cleared by ``ERR_CLEAR`` bit 8, with ``ID`` revision 2. Data,
latency, throughput and every other register stay as in release 2.0. The
1.125 GHz releases do not take it. The change is made in metal on release
2.0's layout with its spare cells (Spare cells, below), so the RTL is
written for few gates and taps on signals that the laid-out netlist holds.

Function
--------

- ``u_sum``, stage 2: ``word_sat`` is high when a kept sample of the word
  saturates, I or Q (the cases of the sat8 that give 0x7F or 0x80).
  ``block_sat`` gathers it from the block's first word (``add_first``);
  ``o_block_sat = word_sat | block_sat``. No reset: a block's first word
  always comes before the flag is taken.
- ``u_oro`` takes ``o_block_sat`` with the frame record at its sample
  phase (``sample & ~i_dropped``). The sample phase falls on the block's
  last word in stage 2 of ``u_sum`` (``AT_ORO`` = 82 cycles after the read
  frame starts; the block's words leave stage 2 at 67 to 82), so the flag
  covers all 16 words. It waits with the pending read (``pend_sat``) and
  moves to the read at ``start`` (``read_sat``); reads start at least 16
  cycles apart, so neither is overwritten while in use.
- The event, ``o_sat_event = out_valid & ~send & read_sat``, is the
  block's last output beat. Dropped blocks, blocks cut by a reset and idle
  cycles give none. Samples outside the kept window are zero from stage 2
  and never count.
- ``u_ctrl`` holds it as ``core_err[2]`` under the rules of ``ERR_ABORT``
  and ``ERR_STRAY``: the event wins over the clear, a clk_core reset clears
  it. ``err_clr_mask`` grows to three bits, ``ERR_CLEAR`` bit 8 its third.
- ``u_cfg`` synchronizes ``core_err[2]`` by two flops with reset
  (``g_core_err_sync[2]``) and shows it as ``STATUS`` bit 8. A write of
  ``ERR_CLEAR`` with bit 8, 5 or 4 set starts the clear handshake; the mask
  is loaded with bits 8, 5 and 4, so a clear of ``ERR_SAT`` alone leaves
  the other two.

Timing of the flag: set at the clk_core edge that ends the block's last
beat; seen in ``STATUS`` by a read whose data is taken at the fourth
clk_cfg edge after it, or later. The cleared state: as for ``ERR_ABORT``,
the clear's acknowledge and the cleared level cross by synchronizers of
the same depth, and ``cfg_ack`` follows a clk_cfg edge later.

Spare cells and the change in metal
-----------------------------------

Release 2.0 holds 24 clusters of 20 RVT spare cells (4 INVx2, 4 NAND2x1,
4 NOR2x1, 3 AO22x1, 3 BUFx2, 2 SDFHx1), every input tied low. The change
uses spares only: no cell is added, removed, moved or resized, so the
base layers stay and only wires and vias change. The plan, before the
change is drawn (estimates; the ECO's run record gives the figures):

- Registers: 7 spare flops. ``block_sat`` near ``u_sum`` (cluster sum0);
  ``pend_sat`` and ``read_sat`` near ``u_oro`` (oro0); ``core_err[2]`` and,
  in clk_cfg, the two synchronizer stages and ``err_clr_mask[2]`` near
  ``u_ctrl`` and ``u_cfg`` (fft7, fft5, cmul0, the clusters within 20 um of
  them). Each takes its clock from the nearest leaf net of its clock's tree
  by a wire; the sum0, oro0 and fft7 clusters lie within 10 um of such a
  leaf.
- Logic: about 45 gates of the spare kinds (NAND2, NOR2, INV, AO22, BUF).
  ``word_sat`` reads the over- and under-range nets that the saturation of
  lanes 1 and 2 already computes, and builds those of lanes 0 and 3 with
  the kept window where the netlist has none; the changed configuration
  paths read nets that hold ``take & ~cfg_we``, ``clear_write``,
  ``clear_core``, ``clear_done`` and the resets, and decode the two new
  addresses where no net holds them. The taps are found by simulating the
  laid-out netlist (``flow/eco2/taps.py``).
- Changed existing paths, each an exact Boolean rewrite of the register's
  next state: ``cfg_rdata[8]`` gains ``~rst & take & ~cfg_we & is_status
  & seen``; ``cfg_rdata[5]`` and ``[4]`` (revision 1 to 2) gain and lose
  ``take & ~cfg_we & is_id``; ``clear_pending`` gains ``~rst & clear_write
  & wdata[8]``; ``cfg_ack`` loses ``take & ~clear_core`` when only bit 8
  asks for a core clear (unless the clear is done); ``err_clr_mask[1:0]``
  load 0 on a clear of bit 8 alone.
- Crossings: ``core_err[2]`` to its first synchronizer stage (clk_core to
  clk_cfg, the existing bound of one clk_core period, 800 ps), and the mask
  bit into ``u_ctrl`` (qualified by the synchronized request, as the other
  two). The spare flops' instance names are listed in the configuration's
  crossings.
- Scan: the spare flops stay off every chain, with scan enable and scan
  input tied low; their faults are not reached by the scan test
  (integration notes).
- Timing budget: the new paths are short in logic (at most five gates) and
  their longest wires (``o_sat_event`` from ``u_oro`` to the sticky flop,
  and ``core_err[2]`` to clk_cfg, about 100 to 150 um) cost 60 to 120 ps
  at SS (estimate), against 800 ps; hold at FF on the new flops, fed by
  one to four gates from flops on the same leaf, at least the flow's
  10 ps. The clock spread over every sink must stay within 40 ps (29.2 ps
  in release 2.0).
- Masks: metal 1 to metal 4 and vias 1 to 3 at most are planned to change
  (the router's lower layers; the configuration's ``layers`` gives the
  layers of the drawn change).

The drawn change (run record 16) against this plan: 64 gates and 7 flops,
71 of the 480 spares (409 left), in 12 clusters, not about 45 gates in
five; the flops on leaves 7.4 to 17.5 um away, not 10 um. The path into
``pend_sat`` has 7 spare gates after the saturation logic, not five, and
ends +5.8 ps from the period at SS on the flow's extraction (design review
M-3), with ``pend_sat`` beside the OR tree. ``cfg_wdata[8]`` is read as
``~rst & cfg_wdata[8]``, the next state of ``coef_word[8]``, behind the
port's buffer; every use of it is under ``~rst``. The router moved three
neighbouring nets and one touched net onto metal 5 to 7 at five places, so
the masks that change are metal 1 to 7 and vias 1 to 6; metals 8 and 9,
vias 7 and 8 and the base layers stay.

Power (release 2.2)
===================

Release 2.2 is release 2.1's function at 1.25 GHz, with every register
file's clocks gated by its own access, ``ID`` revision 3, and a new layout
in release 2.0's slot. The target: at most 81.0 mW on the workload at TT
(the sign-off's ``[power]`` table: the bench's ``workload`` run between
``traffic_start_ns`` and ``traffic_end_ns``), with the standard cells not
above release 2.1's. Every register-file figure below rests on the
register files' abstract Liberty models, so every figure of this section
is an estimate.

Where the power goes
--------------------

Release 2.1's sign-off (``signoff/cde_slice_1g25_eco2.toml``, run record
16), read by ``tools/power_breakdown.py``:

.. list-table::
   :header-rows: 1

   * - part
     - mW
     - why
   * - total, ``power_mw``
     - 88.12
     -
   * - standard cells: clock, sequential, combinational
     - 7.90, 19.78, 15.55 (43.24)
     - clock: the tree, 7.71 mW; sequential: 9,811 scan flops
   * - register files, Liberty
     - 31.56
     - 30.81 of it on the ten clock pins
   * - register files, drop-analysis power
     - 13.33
     - added by the sign-off for each file (``macro_mw``); fixed
   * - leakage, in the above
     - 0.68
     -

By unit (mW, sequential and combinational): ``u_fft`` 9.46, ``u_ifft``
9.44, ``u_td`` 5.07, ``u_cmul`` 2.93, ``u_oro`` 1.09, ``u_iro`` 0.97,
``u_sum`` 0.53, ``u_hist`` 0.50, ``u_in`` 0.42; top-level repair and port
buffers 4.90; the clock tree 7.71.

Each register-file clock pin is charged 1.345 pJ an edge, rising and
falling alike, whether the port is accessed or not: 3.364 mW for a pin on
clk_core at 1.25 GHz, 0.540 mW for ``u_coef_ram``'s write clock on clk_cfg
at 200 MHz. The other pins (addresses, data, enables) take 0.74 mW
together. The share of cycles in which each port is accessed on the
workload (its enable's share of time high in the sign-off's activity):

.. list-table::
   :header-rows: 1

   * - file, port
     - accessed
     - pin now, mW
     - gated, mW
     - saving, mW
   * - ``u_hist0_ram``, write and read
     - 0.401, 0.401
     - 3.364, 3.364
     - 1.349, 1.349
     - 4.030
   * - ``u_hist1_ram``, write and read
     - 0.401, 0.401
     - 3.364, 3.364
     - 1.349, 1.349
     - 4.030
   * - ``u_iro_ram``, write and read
     - 0.802, 0.802
     - 3.364, 3.364
     - 2.698, 2.698
     - 1.332
   * - ``u_oro_ram``, write and read
     - 0.802, 0.601
     - 3.364, 3.364
     - 2.698, 2.022
     - 2.008
   * - ``u_coef_ram``, write (clk_cfg) and read
     - 0.000, 0.802
     - 0.540, 3.364
     - 0.000, 2.698
     - 1.206
   * - together
     -
     - 30.814
     - 18.210
     - 12.606

Each history bank is written and read only in alternate blocks, and the
traffic fills 80% of the workload's window, so each of its ports is
accessed in 40% of the cycles. The output reorder is read in 12 of every
16 cycles of a block (``ORO_READS``). No configuration write falls in the window.

The saving
----------

Gate each register-file port's clock by its own access. The enable of a
port's gate is the port's own ``wen`` or ``ren``, which the owning unit
sets in the cycle before the clock edge that samples it; the gate's latch
takes it while the clock is low, so the register file sees an edge exactly
in the cycles in which it writes or reads, and none in the others.

- Saving: 12.61 mW on the register files' Liberty power, by the table
  above; none on their drop-analysis power, which the sign-off fixes.
- Cost in cells: 10 ``ICGx1`` gates behind ``cde_icg``, two in each
  wrapper (``cde_rf64x64``, ``cde_rf128x64``). In the layout each gate
  stands beside the buffer that a free pin has had since release 1.0
  (``flow/cts_gated.tcl``) and drives it, and the buffer drives the pin.
  An ICGx1 on the 25 fF pin alone would take 194 ps at SS with 385 ps of
  slew, over the kit's 320 ps. The gate and the buffer take 95 ps with
  76 ps of slew (design review P-1). An ICGx1 on the workload costs 2 to
  5 uW (release 2.1's 21 gates), about 0.03 mW for the ten. The tree runs
  as before, and the pin buffers switch only on accesses.
- Cost in timing: a new setup and hold check at each gate's enable.
  Every enable is a register's output (``u_hist``, ``u_oro``, ``u_iro``'s
  read, ``u_cfg``), or ``u_in``'s output valid register (``u_iro``'s write),
  or the AND of ``u_fft``'s output valid and the page-valid bit of the
  block's tag, which a mux picks from the frame record or ``u_cmul``'s
  held tag (``u_coef_ram``'s read). That path has five gates and reached
  the pin with +240.9 ps in release 2.1, and the others had +430.7 ps or
  more. The gate is clocked about 95 ps before its pin at SS, and its
  setup is 68 ps against the pin's 50 ps, which leaves about +128 ps on
  ``coef_ren`` (estimate). Each gate takes its enable ahead of the pin's
  hold buffers (design review P-2). Hold at FF: the enable changes a
  clock-to-output after the registers' clock, later than the gate's
  clock.
- Cost in test: the gates' ``SE`` is ``scan_en``, as for every other gate,
  so shift passes every edge; capture gates by the enables that the scan
  flops hold. The register files are on no chain, as before.
- Expected total: 88.12 - 12.61 + 0.03 = 75.5 mW, 5.5 mW under the
  target, if the new layout's standard cells come out at release 2.1's
  43.24 mW. A new placement and tree move them by some tenths of a mW
  (43.20 mW in release 2.0, 43.24 in release 2.1's change in metal).

Further savings are not taken unless the layout's standard cells come out
above release 2.1's: the turn registers of ``u_iro`` (open 32 cycles a
block; ``u_iro`` takes 0.97 mW), the output reorder's registers (1.09 mW)
and the clock tree (7.71 mW) are the candidates, in that order.

The layout's standard cells did come out above release 2.1's: 43.50 and
43.58 mW in the first two layouts (run record 17). The breakdown put the
excess in the top's combinational cells (+0.74 mW), which the repair had
rebuilt: 7,240 cells of rebuilt logic, against release 2.0's 5,027, after
the placement's repair took the worst setup slack from +6.4 to +33.7 ps for
3.4% more area. None of the candidates above reaches that: on the
workload's back-to-back blocks the turn gate of ``u_iro`` is open 82.7% of
the time against 80% of traffic, and the output reorder's gates follow the
traffic as well. So release 2.2's repair sizes and buffers but rebuilds no
cone of logic (``rev/2.2/flow_settings.tcl``): 50,267 cells placed and
routed, setup met at the flow's margin, and 42.94 mW in the standard cells.

Clocking of the register files
------------------------------

- Read data: ``rdata`` keeps the word of the last read in every cycle
  without a read, in the register-file model (``sim/fakeregfile_*.sv``:
  ``rdata_out`` loads only at a read clock edge with ``ren_in``), in its
  Liberty (``rdata`` changes only after a read clock edge, with no
  condition on ``ren_in``, so the held word rests on the model). The units
  use it only in the cycle after their own read. Some landing registers
  also load it in other cycles (``u_cmul``, ``u_iro``, ``u_oro``), and those
  words are never used. A gated read clock only removes edges, so the word
  held is the same as with a free clock (design review P-5). The model in
  ``model/`` holds the block's function and has no register-file ports.
- The register files keep ``wen_in`` and ``ren_in``: with a gate held
  open they act as before, so their function does not rest on the gate.
- The history read lands where it did: its enable and address leave
  ``u_hist``'s registers in the same cycle as before, and the gate passes
  the same edge, E + 5 cycles before the IFFT output.
- Reset: the registers that drive the enables are reset to 0 (``u_in``'s
  valid for ``u_iro``'s write) by the first edge of a reset. The edge that
  ends the first cycle of a reset still carries the last access, as with a
  free clock. Every gate is closed from the second cycle of a reset and
  opens first for the first access after it. These gates are the
  exception to the rule that a gate's enable includes its domain's reset
  (Reset), since the register files have no reset (design review P-6).
- ``u_coef_ram``'s write gate runs on clk_cfg with ``coef_wen``, a clk_cfg
  register; its read gate on clk_core. The two ports stay independent, as
  the two clocks are.
- Scan: ``SE = scan_en`` opens every gate in shift. In capture the gates
  follow the enables from the scan flops.
- The clock tree: the gates' clock inputs are fed from the ungated tree
  net whose arrival at the register-file pin, through the gate and the
  pin's buffer, comes nearest the registers' mean, as the free pins'
  buffers were, among the nets whose own loads the gate's wire delays by
  at most 0.5% of the period (4 ps on clk_core, 25 ps on clk_cfg); the
  spread over every sink, the
  register-file pins behind their gates included, stays within 5% of the
  period (40 ps, ``checks/clock_tree.tcl``).
- ``make test-gating-lp`` holds each new gate to this rule in every cycle of
  the bench's runs: an edge at a register-file pin in a cycle exactly when
  its port writes or reads, or in shift.

Review findings
===============

.. include:: design_review.rst
   :start-line: 4
