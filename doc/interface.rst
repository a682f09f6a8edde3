=====================
cde_slice interface
=====================

This page is the contract at the ports of ``cde_slice``: what a distributor,
a combiner and a host see, cycle by cycle, and what the slice does when
requests meet on one address or resource. The arithmetic behind the data is
in the specification (cde_slice specification, Arithmetic).

Clocks and reset
================

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``clk_core``
     - 888.889 ps (1.125 GHz) in releases 1.0 and 1.1, 800 ps (1.25 GHz) in
       releases 2.0, 2.1 and 2.2; every ``in_*`` and ``out_*`` port is timed
       on its rising edge
   * - ``clk_cfg``
     - 5 ns (200 MHz), asynchronous to clk_core; every ``cfg_*`` port is
       timed on its rising edge. Release 2.2 needs its period above five
       clk_core periods (4.0 ns)
   * - ``rst_n``
     - asynchronous, active low, at least 20 ns with both clocks running

Both clocks run at 10 ns in scan shift (``scan_en`` = 1).

Data ports
==========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``in_valid``
     - in
     - 1
     - beat valid
   * - ``in_sob``
     - in
     - 1
     - first beat of a block (ignored when ``in_valid`` is low)
   * - ``in_data``
     - in
     - 64
     - lane s in bits [16s+15:16s], I in the upper byte, Q in the lower
   * - ``out_valid``
     - out
     - 1
     - beat valid
   * - ``out_data``
     - out
     - 64
     - as ``in_data``; zero whenever ``out_valid`` is low

A block is 16 consecutive beats with ``in_valid`` high, the first with
``in_sob``; beat j carries samples x[4j .. 4j+3]. Blocks may follow back to
back or after any number of idle cycles. There is no backpressure.

A block whose 16 beats all arrive produces ``NBEAT`` output beats on
consecutive cycles. The first leaves ``LATENCY`` cycles after the block's
``in_sob`` beat: ``in_sob`` sampled at rising edge T gives ``out_valid``
high as sampled at rising edge T + ``LATENCY``. Output beat t carries
y[N0 + 4t + s] on lane s, and lanes beyond the block's last output sample
are zero.

.. list-table::
   :header-rows: 1

   * - constant
     - E = 2
     - E = 4
   * - ``N0`` (first output sample index)
     - 9
     - 10
   * - ``NOUT`` (samples a block)
     - 46
     - 44
   * - ``NBEAT`` (output beats a block)
     - 12
     - 11
   * - zero lanes in the last beat
     - 2
     - 0

``LATENCY`` is the same for both values of E (see the README for its value
at the current commit); it is at most 130 cycles.

Input events
------------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``in_valid`` with ``in_sob``, no block open
     - a block opens; this is its beat 0
   * - ``in_valid`` with ``in_sob`` while a block is open (beats 1 to 15)
     - the open block is dropped and sets ``ERR_ABORT``; a new block opens
       with this beat as its beat 0
   * - ``in_valid`` low while a block is open
     - the open block is dropped and sets ``ERR_ABORT``
   * - ``in_valid`` without ``in_sob``, no block open
     - ignored; sets ``ERR_STRAY``
   * - any beat while clk_core's reset is active
     - ignored, no error
   * - a block dropped at any beat
     - no output beat for it; the latency of every other block is
       unchanged

Configuration port
==================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cfg_req``
     - in
     - 1
     - request; held until ``cfg_ack`` rises
   * - ``cfg_we``
     - in
     - 1
     - 1 write, 0 read; held with the request
   * - ``cfg_addr``
     - in
     - 8
     - register address; held with the request
   * - ``cfg_wdata``
     - in
     - 16
     - write data; held with the request
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 16
     - read data while ``cfg_ack`` is high after a read; zero otherwise,
       writes included

A transfer is a four-phase handshake: the host raises ``cfg_req``; the
slice performs the access and raises ``cfg_ack``; the host drops
``cfg_req``; the slice drops ``cfg_ack``. The slice raises ``cfg_ack`` no
earlier than the clk_cfg cycle after it first sees ``cfg_req``. The host
starts the next transfer only once ``cfg_ack`` is low. Every request is
acknowledged, refused ones included.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00 to 0x3F
     - ``BIN[k]``
     - W
     - coefficient c_k of bin k of the inactive page, [15:8] I, [7:0] Q;
       reads return 0
   * - 0x40 to 0x40 + E/2 - 1
     - ``TAP[p]``
     - RW
     - edge tap h_(p+1) of the inactive page, [15:8] I, [7:0] Q
   * - 0x50
     - ``CTRL``
     - W
     - bit 0 set: swap the pages; a write with bit 0 clear does nothing;
       reads return 0
   * - 0x51
     - ``STATUS``
     - R
     - [0] active page, [1] page valid, [2] swap pending, [3] restore
       pending (a restore of the active page is under way, or the core is
       seen without that page while no swap is pending), [4] ``ERR_ABORT``,
       [5] ``ERR_STRAY``, [6] ``ERR_WRITE``, [7] ``ERR_SWAP``, [8] ``ERR_SAT``
       (release 2.1; 0 in earlier releases); [15:9] read 0
   * - 0x52
     - ``ERR_CLEAR``
     - W
     - a 1 in bits [8:4] clears that sticky error (bit 8 from release 2.1);
       other bits are ignored; reads return 0
   * - 0x53
     - ``ID``
     - R
     - [15:8] 0xCE, [7:4] revision (3 in release 2.2, 2 in release 2.1,
       1 in releases 1.1 and 2.0), [3:0] ``EDGE_TAPS``
   * - others
     - none
     - RW
     - a write is refused and sets ``ERR_WRITE``; a read returns 0

Bin k is in natural order: X[k] = sum x[n] e^(-j 2 pi n k / 64). Coefficients
and taps are 8-bit two's complement with 7 fraction bits.

Pages
-----

The slice holds two pages of bin coefficients and edge taps. Blocks use the
active page; the host writes the inactive one. The inactive page records
which of its 64 bins and E/2 taps have been written since it last became
inactive. A swap makes the inactive page active:

1. The host writes every bin and tap of the inactive page, then writes
   ``CTRL`` bit 0.
2. If any bin or tap is unwritten, the swap is refused and ``ERR_SWAP`` is
   set. Otherwise ``STATUS`` shows swap pending.
3. Every block whose ``in_sob`` arrives after the core has seen the swap
   uses the new page. A block that is already open keeps the old page.
4. Once no block with the old page can still be before the end of the
   time-domain path, the swap completes: the new page is active and valid,
   swap pending clears, and the new inactive page has nothing written.

Swap timing. The swap's request rises at clk_cfg edge S, the second edge
after the one that takes the ``CTRL`` write, except in two cases:

- a swap taken while a restore's request is up follows it: S comes by the
  fourth rising clk_cfg edge after the one that takes the first ``STATUS``
  read that shows bit 3 clear;
- if clk_core has stopped while the core still saw the previous request
  high (release 2.2: also across a reset of clk_cfg alone), S comes by the
  fifth rising clk_cfg edge after the fourth rising clk_core edge after
  clk_core runs again.

Where both cases apply, S comes by the later bound. A ``STATUS`` read taken
at or after the sixth rising clk_cfg edge after the 166th rising clk_core
edge after the later of S and the last rise of ``rst_n`` of a reset seen by
clk_core alone shows the swap complete.

After reset no page is valid and every block's output samples are zero.

Restore. If the core loses the active page while ``STATUS`` shows it valid
(a reset seen by clk_core alone, Reset below) and no swap is pending, the
slice sends the page to the core again without any host access:

- every block whose ``in_sob`` is sampled at or after the 48th rising
  clk_core edge after ``rst_n`` rises uses the active page and is
  bit-exact. A block before that edge is either bit-exact or all zeros.
  When clk_cfg stops or starts during the restore, the load comes by the
  later of the 48th rising clk_core edge after ``rst_n`` rises and the
  fifth rising clk_core edge after the sixth rising clk_cfg edge after the
  fourth rising clk_core edge after it, and every block whose ``in_sob`` is
  sampled after the load is bit-exact.
- ``STATUS`` bit 3 (restore pending) is set in a read taken at or after the
  sixth rising clk_cfg edge after ``rst_n`` falls, and stays set until the
  core holds the page again. That is normally once the page has been loaded
  and the drain time has passed: a read taken at or after the 48th clk_core
  edge after ``rst_n`` rises, plus 161 clk_core periods, plus six clk_cfg
  periods (216 ns in all at the nominal clocks), shows it clear unless the
  page was lost again. A second reset that meets the restore's acknowledge
  can end it sooner (Requests that meet). Bit 1 stays set throughout.

Release 1.0 (``ID`` revision 0) had no restore: its blocks stayed zero until
the host wrote a full page and swapped, while ``STATUS`` bit 3 read 0.

Sticky errors
-------------

``ERR_ABORT`` and ``ERR_STRAY`` are set in clk_core by the input events
above, and ``ERR_SAT`` (release 2.1) by an output block that saturated
(Output saturation); ``ERR_WRITE`` and ``ERR_SWAP`` in clk_cfg by refused
accesses. ``ERR_ABORT`` and ``ERR_STRAY`` are set at the second rising
clk_core edge after the edge that samples the beat that causes them. A
``STATUS`` read whose data is taken at the fourth rising clk_cfg edge after
that, or later, and not before the third rising clk_cfg edge after ``u_cfg``
leaves reset (the fourth if a first stage settles late), shows them. A bit stays set until the host writes a 1 to it
in ``ERR_CLEAR``. The write's ``cfg_ack`` rises after the bits are clear in
both domains, so a ``STATUS`` read after it shows the cleared state, or a
bit set again by an event that came after the clear. ``ERR_SAT`` follows
every rule of ``ERR_ABORT`` and ``ERR_STRAY`` here and under Reset.

A write of ``ERR_CLEAR`` with any of bits 8, 5 and 4 set waits for clk_core.
Its clear request rises at clk_cfg edge R, the edge after the one that
takes the write, except in two cases:

- after a reset of clk_cfg (release 2.2), R can wait for the sixth rising
  clk_cfg edge after ``rst_n`` rises;
- if clk_core has stopped while the core still held the acknowledge of the
  clear before (release 2.2: also across a reset of clk_cfg alone), R comes
  by the fourth rising clk_cfg edge after the fourth rising clk_core edge
  after clk_core runs again.

Where both cases apply, R comes by the later bound. ``cfg_ack`` rises by
the fourth rising clk_cfg edge after the fifth rising clk_core edge after
R. A reset seen by clk_core alone during the handshake clears the bits in
any case, and the core clears them again when it leaves reset: ``cfg_ack``
then rises by the fourth rising clk_cfg edge after the later of that fifth
clk_core edge and the seventh rising clk_core edge after ``rst_n`` rises.

Output saturation
-----------------

Each output sample is ``sat8`` of its rounded sum, I and Q apart
(cde_slice, Arithmetic). A sample saturates when the rounded sum of its I
or its Q part is above 127 or below -128. ``ERR_SAT`` (release 2.1) is set
by a block that the slice drives on ``out_data`` with ``out_valid`` and of
whose 48 - E samples (44 at four edge taps) at least one saturated. The event is the block's last
output beat: the bit is set in clk_core at the rising edge that ends that
beat, when every sample of the block has been driven. Samples that the
overlap discards, idle cycles and blocks that give no output (dropped, or
cut by a reset) never set it. A ``STATUS`` read whose data is taken at the
fourth rising clk_cfg edge after that clk_core edge, or later, shows it: two
edges of the two-flop synchronizer, one more if its first stage settles
late, and the read register's; just after a reset seen by clk_cfg, not
before the edge that Sticky errors gives.

A block whose saturated sample was driven but whose last beat was cut by a
reset of clk_core does not set ``ERR_SAT``; that reset clears the bit in
any case.

Release 2.2 (``ID`` revision 3) has release 2.1's ports, registers,
function, latency and throughput, ``ERR_SAT`` included. It gates each
register file's clocks by its own access, for power (cde_slice, Power),
which no port or register shows.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - write ``BIN``, ``TAP`` or ``CTRL`` while a swap is pending
     - not performed; acknowledged; ``ERR_WRITE`` set
   * - ``CTRL`` swap with an unwritten bin or tap
     - refused; acknowledged; ``ERR_SWAP`` set
   * - a block's ``in_sob`` near a swap request
     - a block whose ``in_sob`` is sampled after the clk_cfg edge that takes
       the ``CTRL`` write and before the sixth rising clk_core edge after the
       clk_cfg edge that follows S (Pages, Swap timing; normally the third
       clk_cfg edge after the write) uses the old or the new page; later
       blocks use the new page. After a reset of clk_cfg alone, a block in
       that window that carries the core's old page reads that page's bins
       as the host has written them since the reset, with the old taps
   * - an input error in the same clk_core cycle as the clear of that bit
     - the error wins: the bit stays set (``ERR_SAT``: a saturated block's
       last beat in the clear cycle)
   * - an input error after the clear, before the write's ``cfg_ack``
     - the bit stays set
   * - ``ERR_CLEAR`` of a clk_cfg bit together with a refused write of the
       same transfer
     - not possible: one transfer does one access
   * - two writes to the same ``BIN`` or ``TAP`` before a swap
     - the last write counts
   * - a read of ``TAP`` after a write to it
     - returns the written value
   * - ``cfg_req`` or a beat while its domain's reset is active
     - ignored; a request held through the end of reset is served after it
   * - a reset seen by clk_core alone while a swap is pending
     - the swap completes with the new page. A reset before the core's
       acknowledge makes the core take the request again, and no restore is
       made. A reset after the acknowledge, while ``u_cfg`` completes the
       swap, leaves the core without the new page, so a restore of it
       follows, with bit 3 set, as for any loss of the active page. Blocks
       whose ``in_sob`` is sampled at or after the 48th rising clk_core edge
       after ``rst_n`` rises use the new page, or the active page while the
       swap still waits behind a restore's request; earlier ones use it or
       are zero
   * - a reset seen by clk_core alone with no swap pending and a valid page
     - the page is restored (Pages); ``STATUS`` bit 3 is set meanwhile
   * - ``BIN`` or ``TAP`` write during a restore
     - performed on the inactive page, as at any time without a swap pending
   * - ``TAP`` read during a restore
     - returns the inactive page's tap
   * - ``CTRL`` swap during a restore
     - taken (or refused for an unwritten word) as usual. Swap pending is
       set, and writes are refused from then on. If the restore's request
       has not started (up to two clk_cfg cycles after bit 3 is set), the
       swap is sent in its place and its completion clears bit 3; otherwise
       it is sent after the restore's acknowledge. A ``CTRL`` swap taken
       before the sixth rising clk_cfg edge after ``rst_n`` falls may take
       the restore's place before the loss is seen; bit 3 may then stay
       clear
   * - ``STATUS`` read during a restore
     - bits 1 and 3 set; bit 0 the active page, which the restore does not
       change
   * - a second reset seen by clk_core alone during a restore
     - the core loads the page again once it leaves reset; bit 3 stays set,
       or falls for at most three clk_cfg cycles between two restores; the
       48-edge bound counts from the last reset
   * - a second reset seen by clk_core alone after the core's acknowledge of
       a restore (160 clk_core cycles, the drain, or more after the first reset
       ends), before ``u_cfg`` has taken it
     - the restore ends on that acknowledge. If the request is still up when
       the core leaves reset, the core loads the page from it and bit 3
       reads clear from then on, also before the sixth clk_cfg edge after
       ``rst_n`` fell. Otherwise a new restore follows, and bit 3 reads set
       from that edge until it completes. The 48-edge bound holds in both
       cases
   * - a reset seen by clk_cfg alone during a restore
     - the restore is dropped with the page: no page is valid and bit 3 is
       clear. If the core had loaded the page, blocks stay bit-exact with it
       until the host writes that page again; a request that the core sees
       only after the reset carries no valid page, and its blocks are zero.
       The output is bit-exact again after the next swap
   * - a reset seen by clk_cfg alone while the stopped core holds a swap's
       or a restore's request (in its drain, or acknowledged but not yet
       taken), then a new swap written before clk_core runs
     - release 2.2: the new swap's request waits until clk_core runs and
       the core sees the earlier request low (Pages, Swap timing). The core then
       loads the new page's tag and taps and drains in full, also when it
       sees the new request rise in the cycle in which the earlier request's
       drain ends, so the swap completes after that drain, and every block
       after it is bit-exact with the new page. Earlier releases took the
       new request for the held one: the swap could complete at the end of
       the old drain with the old taps loaded
   * - a reset seen by clk_cfg alone after the stopped core has
       acknowledged a clear of clk_core bits and before it sees the request
       fall, then a new ``ERR_CLEAR`` of clk_core bits, held through the end
       of the reset
     - release 2.2: the write is taken after the reset, and its ``cfg_ack``
       waits until clk_core runs, the core drops the earlier acknowledge and
       clears the new bits (Sticky errors); a ``STATUS`` read after it shows
       them clear. Earlier releases could acknowledge it with clk_core
       stopped and clear nothing
   * - clk_core stopped during a restore
     - the restore waits for clk_core with bit 3 set; a swap taken meanwhile
       waits behind it
   * - a reset of both domains during a restore, or a reset of both at once
     - no page is valid and no restore is made until the first swap
   * - an access in the first clk_cfg cycle after a reset seen by clk_core
       alone
     - served at once, as clk_cfg was not reset

Reset
=====

``rst_n`` pulses fall into three kinds:

- 20 ns or more with both clocks running: a reset of both domains.
- at least two clk_core periods long, with no rising clk_cfg edge inside
  the pulse or within the window below of it, or with clk_cfg stopped
  throughout: a reset seen by clk_core alone.
- any other pulse: each domain may or may not see it, so the outcome is one
  of the cases below, in either order. No bound of this page holds for it.

The window is that of each layout's handed-off models: the most negative
``rst_n`` setup to clk_cfg at the pins (a falling ``rst_n`` that far after
an edge is still taken by it), plus the aperture of the flop that takes
``rst_n`` (its setup and hold), the worst over SS and FF at 20 ps clock and
data transitions (``checks/reset_window.py``).

.. list-table::
   :header-rows: 1

   * - release
     - ``rst_n`` setup to clk_cfg at SS, most negative
     - aperture at SS
     - window
   * - 1.0
     - -77.5 ps
     - 39.0 ps
     - 116.5 ps
   * - 1.1
     - -77.9 ps
     - 39.0 ps
     - 117.0 ps
   * - 2.0
     - -97.9 ps
     - 39.0 ps
     - 137.0 ps
   * - 2.1
     - -98.1 ps
     - 39.0 ps
     - 137.1 ps
   * - 2.2
     - -142.9 ps
     - 39.0 ps
     - 181.9 ps

A reset of both domains drops every block in flight, makes no page valid, ends any pending swap and clears every
sticky error. ``out_valid``, ``out_data``, ``cfg_ack`` and ``cfg_rdata``
are 0 and known before the minimum pulse of 20 ns ends, and stay 0 until a
block or a request arrives. Each domain leaves
reset two or three of its clock edges after ``rst_n`` rises: a beat or a
request sampled at the fourth rising edge after ``rst_n`` rises, or later,
is taken normally. A block whose ``in_sob`` is sampled at the third rising
edge may be taken normally or not seen. One sampled earlier is not seen. The
remaining beats of a block that is not seen set ``ERR_STRAY``.

A reset seen by clk_core alone drops every block in flight and clears
``ERR_ABORT``, ``ERR_STRAY`` and ``ERR_SAT``. A block that the reset cuts can raise any of
them in the cycles before the reset takes effect, and that bit can cross to
clk_cfg before it is cleared, so a ``STATUS`` read taken before the sixth
rising clk_cfg edge after ``rst_n`` falls may still show it. A pending swap
then completes normally.
Without one, the slice restores the valid page (Pages): blocks from the
48th rising clk_core edge after ``rst_n`` rises are bit-exact with no host
access. Release 1.0 left such blocks at zero output until the next swap,
although ``STATUS`` still showed the page as valid.

A reset seen by clk_cfg alone (clk_core stopped) leaves the core with the
page it holds, if any, and a request that the core sees rise only after the
reset makes no page valid (zero output).

A reset seen by clk_cfg alone makes no page valid, clears the taps, the
written bits, ``ERR_WRITE``, ``ERR_SWAP`` and any pending swap. It makes
page 0 active (``STATUS`` bit 0 reads 0), so the host writes page 1.
``ERR_ABORT``, ``ERR_STRAY`` and ``ERR_SAT`` stay set in clk_core, but their synchronizers
are reset too: a ``STATUS`` read whose data is taken before the third rising
clk_cfg edge after u_cfg leaves reset (the fourth if a first stage settles
late) shows them clear. The output
is bit-exact again after the next swap.

Scan
====

``scan_en`` = 1 selects scan shift in both domains. ``scan_in[6:0]`` and
``scan_out[6:0]`` are the clk_core chains, ``scan_in[7]`` and
``scan_out[7]`` the clk_cfg chain. Every flop inverts, so a chain of odd
length inverts its data. ``scan_en`` must be 0 in functional mode.
