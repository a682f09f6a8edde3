=======================================================
18: release 2.2, handshakes after a reset of clk_cfg alone
=======================================================

Release 2.2 as first handed off (run record 17, main at a7bad46) started a
swap, restore or clear request after a reset of clk_cfg alone without
knowing that the stopped core had seen the previous request fall. This
record holds the two faults, the first mend, the two races that a directed
check found in it, the mend that was laid out, and its sign-off. Releases
1.0 to 2.1 keep their layouts and the fault (release note, Known
weaknesses of each). Figures come from the working build of the commit that
adds this record unless they name another run.

The faults
==========

Both come from one cause. ``u_cfg``'s reset drops ``swap_req`` and
``err_clr_req`` while clk_core is stopped, so the core never sees them
fall, and ``u_cfg`` then started the next request on a low acknowledge
alone.

- Swap. With clk_core stopped 100 cycles into the drain of a swap of page
  1, a reset of clk_cfg alone, a full page C written into page 1 and
  ``CTRL``: ``swap_req`` rose again while the core still saw the old one
  high, so the core loaded nothing and acknowledged at the end of the old
  drain. ``STATUS`` read the swap complete 99.2 to 118.2 clk_core cycles
  after clk_core restarted, and every later block carried C's bins with
  the old page's edge taps. The same held when the stopped core held a
  restore's request.
- Clear. With clk_core stopped after the core had acknowledged an
  ``ERR_CLEAR`` and before it saw the request fall, a reset of clk_cfg
  alone, and the next ``ERR_CLEAR`` raised inside the pulse and held: its
  synchronizer read 0 for two clk_cfg cycles after the reset, the request
  rose, the stale acknowledge crossed, and ``cfg_ack`` rose 5 clk_cfg
  cycles after ``rst_n`` rose with clk_core stopped. ``ERR_ABORT`` stayed
  set.

The bench's run ``cfg_reset`` holds the three cases, each from a reset of
both domains (``rev/2.2/tb.patch``). It failed on the RTL before the mend:

.. code-block:: text

   ERROR cycle 4596: cfg_reset_swap: swap read complete 99.8 clk_core cycles after clk_core restarted, before the drain of 160 cycles that follows the core's load
   ERROR cycle 8357: cfg_reset_restore: swap read complete 99.7 clk_core cycles after clk_core restarted, before the drain of 160 cycles that follows the core's load
   ERROR cycle 10512: ERR_CLEAR 10 held through a reset of clk_cfg alone: cfg_ack rose 5 clk_cfg cycles after rst_n rose, with clk_core stopped

The three cases were first three runs; the sign-off's design check failed
on them (``fail bench/runs: 14 runs (at most 12)``), so they went into one.

The first mend
==============

``u_ctrl`` returns its synchronized requests (``swap_seen``,
``clear_seen``) to ``u_cfg`` through two-flop synchronizers, and ``u_cfg``
started a request only when it read both the acknowledge and that level
low, and not before two edges after its reset (commit 433105a). The bench
passed 12 of 12, also with the metastable synchronizer models (36 of 36),
and the layout met setup at +10.8 ps and hold at +9.5 ps in the sign-off's
slack check.

A directed check of the handshakes, with a model of the synchronizers that
gives the crossing path a delay of up to one clk_core period and a first
stage that can take a change one edge late, found two races in it:

- a swap queued behind a restore, a second reset of clk_core alone at the
  restore's acknowledge and clk_core stopped just after. The core left
  reset as ``u_cfg`` dropped the restore's request, its first stage still
  caught the request through the path's delay, and it took the request
  again. ``u_cfg`` had already read the core's level low, before that rise
  crossed, and started the swap: the swap completed at the end of the old
  drain. It needs the two crossings' delays to add to more than one
  clk_core period (seen at 0.45 and 0.6 ns each, not at 0.35).
- clk_core stopped with the clear synchronizer's first stage high, a reset
  of clk_cfg alone, and a new ``ERR_CLEAR``. On restart the first stage
  gave the core a rise, which cleared with the reset's mask and raised
  the acknowledge for one cycle. ``u_cfg`` caught it and acknowledged the
  host's write, and ``ERR_STRAY`` was never cleared. This needs no delay.

Both were faults of the RTL before any mend as well.

The mend laid out
=================

``u_cfg`` keeps two-edge histories of its requests (``swap_low``,
``clear_low``, ``clear_high``, commit 5195ccf). A request starts only after
two edges with the request low, so every sample of the core that it reads
was taken after the previous request fell; the core's view of a fall
reaches ``u_cfg`` within five clk_core periods, 4.0 ns, which is less than
clk_cfg's period. After reset the histories hold requests off for two
edges, as the first mend did. A clear completes only when its request has
been high for two edges and the core's level reads high with the
acknowledge. Normal timing is unchanged: in the normal handshake the level
falls before the acknowledge, and a real clear acknowledge first crosses at
the sample after the request rose.

The specification (Pages and the swap, Sticky errors and their clear,
Reset, Synchronizers) gives the rule and the crossing; the interface gives
both cases in Requests that meet and the swap's and clear's bounds with
their exceptions (Pages, Swap timing; Sticky errors).

.. code-block:: text

   check                                   before    first mend   laid out
   (the swap and clear figures over the plain and the metastable runs;
   "stopped": acknowledged with clk_core stopped)
   bench, 12 runs                          11 of 12  12 of 12     12 of 12
   bench, metastable models, 36 runs       33 of 36  36 of 36     36 of 36
   swap complete after restart (cycles)    99 - 118  211 - 231    211 - 231
   held clear acknowledged (cycles)        stopped   38 - 56      38 - 57
   race at the restore's acknowledge       fails     fails        passes
   stale clear first stage                 fails     fails        passes

The clock tree
==============

A clone of 5195ccf with an empty build folder, ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=7 SIGNOFF_JOBS=2`` (80 min 49 s):
SIGNOFF PASS on releases 1.0, 2.0 and 2.1 with every own script passing,
release 1.1 OPEN on its pending ``tool:`` row as before, releases 1.0's
and 2.0's starts equal to their manifests, and ``runs/signoff.csv``
unchanged in their rows. Release 2.2's sign-off gave SIGNOFF PASS (29
checks, setup +7.3 ps, hold +9.3 ps), but its own scripts stopped at the
clock tree:

.. code-block:: text

   clk_core at SS: 9568 register clock pins from 303.7 to 356.6 ps, mean 310.8 ps (spread 52.9 ps)
   fail: clk_core skew 52.9 ps is over 40.0 ps
   FAIL clock_tree

84 registers on leaves 56 to 66 came 45 ps late. Their branch ran through
``clkbuf_4_11_0_clk_core``, a BUFx4 that the tree builder had given one
load nearby. After the build, ``flow/macro_clock_gates.tcl`` hung the
gates of ``u_coef_ram``'s read clock and ``u_oro_ram``'s write clock on
that net, since it gave those pins the arrival nearest the registers'
mean. The gate of ``u_coef_ram`` stands 90 um away, so the net grew to
117.5 um, mostly on M6 and M7, and the BUFx4 took 74 ps. The choice looked
at the pin's arrival alone.

The tree stage now tries each of the 48 nearest feeds straight and
through a tap buffer at the feed's driver, and takes only feeds whose
other loads move by at most 0.5% of the period (4 ps on clk_core, 25 ps on
clk_cfg; commit 257e97e). A first try without the tap found no such feed
near ``u_coef_ram``'s read pin that came within 100 ps of the mean.

.. code-block:: text

   layout                      pins from the mean     feeds' loads     clk_core spread SS / TT / FF
   5195ccf (pin arrival only)  -3.1 to +2.9 ps        up to +45 ps     52.9 / 40.7 / 34.3 ps
   257e97e (loads held)        -3.8 to +5.9 ps        +0.6 to +3.1 ps  14.7 / 18.1 / 24.2 ps

Eight of the ten pins go through a tap. ``u_coef_ram``'s write pin keeps
clk_cfg's root, +70.7 ps from clk_cfg's registers, which spread over
11.3 ps at SS. The sign-off's slack check on 257e97e's layout: setup
+7.8 ps at SS, hold +6.7 ps at FF.

The directed check
==================

``tests/handshake/`` holds the directed check: eight cases of the two
handshakes on release 2.2's RTL, with ``tests/handshake/cde_sync2_delay.sv``
in place of the synchronizer (a crossing delay of 0, 450, 600 and 790 ps,
and first stages that can take a change one edge late), each case ending on
one verdict. A swap or restore passes only if the core loaded its page,
valid bit and taps on a rise after the request rose and then drained; an
``ERR_CLEAR`` only if its ``cfg_ack`` came after the core cleared with that
write's mask; every case ends with clk_core running and nothing pending.

.. code-block:: text

   RTL                         make test-handshake-lp-exact   make test-handshake-lp
                               (7 cases, exact first stages)  (8 cases, exact and 6 late seeds)
   before any mend             13 passed, 15 failed           104 passed, 120 failed
                               (race at 450 to 790 ps;
                               clearstale, cfgreset_drain and
                               cfgreset_clear at every delay)
   first mend (433105a)        21 passed, 7 failed            174 passed, 50 failed
                               (race at 450 to 790 ps,
                               clearstale at every delay)
   laid out (5195ccf)          28 passed, 0 failed (33 s)     209 passed, 15 failed

On the first mend:

.. code-block:: text

   FAIL x600 race: swap to page 0 (request up at 2482.500 ns) completed at 2712.500 ns with no load of the core since the request rose; last load at 2467.900 ns, page 1 valid 1
   FAIL x600 clearstale: ERR_CLEAR mask 010 (taken at 347.500 ns) acknowledged at 357.500 ns with no clear of that mask in the core since; last core clear at 346.500 ns, mask 000 (and 2 more errors)

``make test-handshake-lp`` fails on the layout's RTL, and stays in as a
listed miss: ``race_late`` at 450, 600 and 790 ps, exact and on seeds 1, 4
and 5, and ``race`` on seed 4. In ``race_late`` the core's level, raised
as it takes the old request again at P + 0.4 ns (P: the clk_cfg edge that
takes the restore's acknowledge), reaches ``u_cfg``'s first stage at P +
1.0 ns; the model takes it late at P + 5 ns, so two edges of the history
pass with the level read low, and the swap starts on the old drain. A flop
takes a change late only when it comes within its aperture of the edge, and
the crossing budgets bring the level 1 ns or more before that edge; the
design rests on that. A third edge in the histories passes every run of the
model, but delays a restore after a second reset of clk_core alone by one
clk_cfg edge, which the 48-edge bound at 800 ps has no room for. The
``race`` failures on seed 4 end the same way, with ``u_core_swap_sync``
late three times; when its late edges came was not logged. CI runs ``make
test-handshake-lp-exact``.

The check does not cover the data path, the ``in_sob`` window, the
restore's bound, the bounds after a reset of clk_cfg, clk_cfg or clk_core
at other periods, late reset synchronizers, a clk_core reset during a
clear, an error in the clear cycle, ``ERR_SAT``, or the request that a
stopped core sees rise with no valid page after a reset of clk_cfg alone.
It reads the design's internal names, so a rename fails its build.

The sign-off
============

A clone of 257e97e with an empty build folder, ``make lp-signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=7`` (26 min 57 s, release 2.0's layout
built first for the ``[frozen]`` boundary): SIGNOFF PASS, 29 checks
(lock, antenna, rebuilt and levels not applicable in the clone, record
written), and every own script passed: equivalence of the final netlist,
scan flush 18 of 18, the four-state check 40 of 40 on RTL and netlist,
utilization, Vt mix, scan chains, floorplan, clock tree, views and spare
cells. Its DEF and netlist are byte for byte those of the working build;
the GDS differs only in the date fields of its library and structure
records.

.. code-block:: text

   figure                                  release 2.2, rr 17   release 2.2, 257e97e
   power_mw (goal at most 81.0)            75.20                74.79
     standard cells                        42.94                42.53
       clock / sequential / combinational  8.42 / 19.72 / 14.79 7.90 / 19.65 / 14.98
     register files, Liberty               18.93                18.93
   setup, func, SS / TT / FF (ps)          +13.0 / +232.2 / +283.2   +7.8 / +227.7 / +295.3
   out_* setup, func, SS (ps)              +108.2               +83.2
   hold, func, FF / SS / TT (ps)           +10.0 / +26.7 / +16.0     +6.7 / +12.8 / +10.9
   setup, shift, SS (ps)                   +296.1               +306.5
   port registers from the mean, SS / FF   9.9 ps               5.1 / 11.8 ps (at most 40)
   clock slew at registers, TT             17.2 ps              17.8 ps (at most 60)
   clk_core spread, every sink, SS         17.8 ps              14.7 ps (limit 40)
   static drop VDD / VSS                   2.06 / 1.46%         2.04 / 1.45%
   wire length                             216,756 um           220,090 um
   placed cells                            50,267               50,612
   synthesized cells                       44,437               44,463
   cell area                               7,911.5 um2          7,930.1 um2
   utilization, routed                     58.5%                58.6%
   Vt mix RVT / LVT / SLVT                 82.89 / 11.08 / 6.03%     83.46 / 10.83 / 5.72%
   leakage at TT, before / after           0.6991 / 0.6815 mW   0.6994 / 0.6804 mW
   leakage at SS, before / after           1.0371 / 0.9239 mW   1.0390 / 0.9171 mW
   clk_cfg flops on chain 7                202                  212
   mutants, all / control                  96.7 / 90.0%         96.7 / 90.0%
   coverage, lines / branches              100 / 99.5%          100 / 99.5%

Hold at FF falls to +6.7 ps, on ``in_data[51]`` into ``u_in``'s port
register; it meets the target and stays under the flow's aim of 10 ps. The
one branch not covered is the ``else`` of the patched ``cde_cfg.sv`` at
line 260. Each gate's enable
meets its setup with +164.7 ps at SS or more (``u_coef_ram``'s read) and
its hold with +88.9 ps at FF or more (``make lp-gate-enables``).

The reset window of release 2.2's models (``checks/reset_window.py``):

.. code-block:: text

   SS: rst_n setup to clk_cfg -66.1 to -51.5 ps, SDFHx1_ASAP7_75t_R setup 36.1 + hold 2.9 = aperture 39.0 ps, window 105.2 ps
   FF: rst_n setup to clk_cfg -35.6 to -26.5 ps, SDFHx1_ASAP7_75t_R setup 17.1 + hold 1.3 = aperture 18.3 ps, window 53.9 ps
   window 105.2 ps (20 ps clock and data transitions)

The same on the clean run of 5195ccf gave 116.5, 117.0, 137.0 and 137.1 ps
for releases 1.0, 1.1, 2.0 and 2.1. Without views the script fails
(``FAIL reset_window: build/cde_slice_1g25/views/cde_slice_SS.lib does not
exist``).

The release run
===============

``signoff run signoff/cde_slice_1g25_lp.toml -j 6 --release --out
build/signoff_release_lp`` in a checkout of 5530ec8 beside the project's
shared lock, on the clean clone's build folder of 257e97e (so the lock is
judged): SIGNOFF PASS in 16 min 54 s, beside DRC draws and the hand-off.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       21 of 21 items passed
   figures: power_mw=74.792 setup_slack_ns=0.007821 hold_slack_ns=0.006747 synth_cells=44463
            cell_area_um2=7930.1 wire_length_um=2.2009e+05
   SIGNOFF PASS cde_slice_1g25_lp: 31 passed; not applicable: antenna, rebuilt, levels

Its figures are the recorded run's to the last digit.

Hand-off
========

``make lp-handoff`` on the clean clone of 257e97e after its sign-off: the
views' check passed (0 failed items), and the hand-off SDCs' check failed
in shift mode against the sign-off:

.. code-block:: text

   ok    shift SS setup against the sign-off: here   300.835 ps, sign-off   306.530 ps, apart  -5.695 ps (within 15.0)
   fail  shift SS hold  against the sign-off: here     7.711 ps, sign-off    12.789 ps, apart  -5.078 ps (within 2.0)
   ok    shift FF setup against the sign-off: here   560.701 ps, sign-off   562.965 ps, apart  -2.264 ps (within 15.0)
   fail  shift FF hold  against the sign-off: here     4.391 ps, sign-off     6.747 ps, apart  -2.356 ps (within 2.0)
   FAIL handoff_sdc

The worst hold in both readings is on ``in_data`` into ``u_in``'s port
registers. The project's own timer reads the same 7.711 ps in functional
mode at SS, where the hand-off SDCs and the project's agree to 0.001 ps,
and the sign-off reads 12.789 ps there. So the gap is between the two
timers' readings of that path, with the hand-off files true to the
project's constraints; on release 2.2's first layout it was 0.9 ps. Which
reading is right was not analysed. The row ``lp-handoff-sdc`` in
``signoff/pending`` holds it. The hand-off was then gathered by the
target's remaining steps (the views, the GDS, the Vt mix, the leakage, the
power report, ``flow/handoff_manifest.py``): 14 files, committed as
``runs/18_handoff_release_2_2.manifest``. Its "uncommitted changes" are the
clone's ``runs/signoff.csv``, which the recorded sign-off wrote.

Leakage (``make lp-leakage``): 0.6994 mW before and 0.6804 mW after the
return to RVT at TT, 1.0390 and 0.9171 mW at SS.

CI
==

``.ci/run`` on a clean clone of 1cadb48 with an empty HOME, beside DRC
draws, passed 34 of 34 steps in 471 s (7 min 51 s), within CI's 20
minutes. Its longest steps: ``test-signoff-eco`` 386 s, ``test-gating-lp``
361 s, ``test-signoff`` 312 s, ``test-meta-eco`` 259 s, ``test-eco2``
254 s. Release 2.2's new step ``test-handshake-lp-exact`` took 24 s;
``test-lp-mutants`` killed 40 of its 40 mutants. A first clone of af82912,
run with every variable of the environment cleared, failed 20 of 33 steps
on the missing ``FLOW_HOME``; CI keeps the machine's environment and
empties HOME alone, and that clone then passed 33 of 33 in 470 s.

DRC windows
===========

``signoff run signoff/cde_slice_1g25_lp.toml --only drc [--seed N] -j 3``
on the working build's layout of 257e97e, whose DEF equals the clean
clone's byte for byte and whose GDS differs from it only in date fields
(folders ``build/signoff_drc_lp_N``, two at a time, 388 to 583 s each).
Run record 17's 19 seeds covered 177 of the 180 windows here. Draws of
seeds 300 to 429, stopped once their windows were clipped and placed with
``tools/drc_windows.py``'s reading, found seeds 337, 351 and 369 for the
three left (x19y5, x0y3, x7y3), which were then drawn in full.

.. code-block:: text

   build/signoff_drc_lp_none  drc pass 3 of 3 items, 418 s, 28231 stock markers; 36 windows, 36 new, 36 covered
   build/signoff_drc_lp_1  drc pass 3 of 3 items, 448 s, 26870 stock markers; 36 windows, 26 new, 62 covered
   ...
   build/signoff_drc_lp_234  drc pass 3 of 3 items, 421 s, 26061 stock markers; 36 windows, 0 new, 177 covered
   build/signoff_drc_lp_337  drc pass 3 of 3 items, 583 s, 27885 stock markers; 36 windows, 1 new, 178 covered
   build/signoff_drc_lp_351  drc pass 3 of 3 items, 552 s, 27408 stock markers; 36 windows, 1 new, 179 covered
   build/signoff_drc_lp_369  drc pass 3 of 3 items, 443 s, 27741 stock markers; 36 windows, 1 new, 180 covered
   covered 180 of 180 windows (20 x 9) in 22 draws
   never drawn: none

Every draw passed 3 of 3 items; the stock markers lie in the rules that
stock blocks break too, which the sign-off does not judge.
