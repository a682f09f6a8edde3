================================================================
19: release 2.2, a new request that rises as a withdrawn drain ends
================================================================

Release 2.2 as handed off in run record 18 (main at 63d7c22, layout of
257e97e) acknowledged a swap or a restore at once when the core saw its
request rise in the cycle in which the drain of a withdrawn request ended.
This record holds the fault, the mend, the test, the new layout and its
sign-off. Releases 1.0 to 2.1 keep their layouts and the fault (release
note, Known weaknesses of each). Figures come from the clean clone of
53241b1 unless they name another run.

The fault
=========

``u_ctrl`` computed ``swap_ack <= swap_seen & (swap_ack | drain_done)``
with ``drain_done = draining & (drain_count == 0)``. A drain runs on after
the core sees its request fall. A rise (``swap_rise``) reloads
``drain_count``, but in the cycle of the rise ``drain_done`` is still that
of the old drain while ``swap_seen`` is already high, so the end of the old
drain acknowledged the new request.

Release 2.2's handshake rule (run record 18) lets the new request rise as
soon as the core has seen the old one low. After a reset of clk_cfg alone
with clk_core stopped inside a drain and a new full page and swap written
while it is stopped, the core sees the old request low within two cycles of
the restart and the new one rise 26 to 36 cycles after it (800 and 888.9
ps, with and without late synchronizer edges), while the old drain goes on
counting. Where the two meet, ``STATUS`` read the swap complete 56 to 62
clk_core cycles after the restart.

The mend
========

``rev/2.2/rtl.patch``: ``swap_ack <= swap_seen & (swap_ack | (drain_done &
~swap_rise))``. A request is acknowledged only at the end of the drain that
began at its own rise: a drain's end in a cycle of a rise acknowledges
nothing, and the rise has reloaded the count, so that rise's drain runs in
full. After a rise, ``swap_seen`` stays high until the acknowledge, so any
later ``drain_done`` while it is high is that of the drain the rise began.
The change is one gate; synthesis gives 44,464 cells against 44,463.

The test
========

The bench's run ``cfg_reset`` (``rev/2.2/tb.patch``) gets a fourth part,
``cfg_reset_drain_end``, after a reset of both domains:

- swap: the core holds page 1; a full page into page 0 and ``CTRL``; clk_core
  stops 136 to 156 clk_core cycles after the take of ``CTRL`` (one stop a
  case, 21 cases); a reset of clk_cfg alone; a full page into page 1 and
  ``CTRL``; eight clk_cfg cycles later clk_core runs, with blocks sent back
  to back.
- restore: a swap makes page 0 active; a reset of clk_core alone; clk_core
  stops 138 to 160 cycles after the first ``STATUS`` read of that reset (23
  cases), in the restore's drain; then as above.

Each case checks that ``STATUS`` shows the swap complete no sooner than
``T_DRAIN`` clk_core cycles after the restart, judges the blocks before the
new rise against the core's old page (``held_swap``'s new arguments), and,
as soon as ``STATUS`` shows the swap complete, writes the bins of the four
coefficient words that a block reads last into the old page, as a host
may. The windows were set from the rise times of a copy of the bench that
printed ``u_ctrl``'s rises and drain ends (not committed): the core saw the
held request rise 14 to 17 cycles after the take and the restore's 16 to 25
after its count started, and the old drain's last cycle met the new rise
at one or two stops of each sweep. The stops that failed on the RTL before
the mend: swap 147 at 800 ps (and 148 at four edge taps), 148 at 888.9 ps
(and 149 at four edge taps); restore 150 (and 149 at two edge taps and 800
ps).

On the RTL before the mend (the same bench), all four builds fail:

.. code-block:: text

   0.8 ns, e4:    ERROR cycle 28762: cfg_reset_drain_end swap, stop 147: swap read complete 62.0 clk_core cycles after clk_core restarted, before the drain of 160 cycles that follows the core's load
   0.8 ns, e2:    ERROR cycle 28586: block 465 (data 25, set 7, in_sob at cycle 28460) beat 0 at cycle 28575: expected fef40d002adab40d got f9f50d05...
   0.8889 ns, e4: ERROR cycle 78936: cfg_reset_drain_end restore, stop 150: swap read complete 56.3 clk_core cycles after clk_core restarted, before the drain of 160 cycles that follows the core's load
   0.8889 ns, e2: ERROR cycle 78572: block 1307 (data 27, set 3, in_sob at cycle 78446) beat 0 at cycle 78561: expected 05fde506fbf6f3ea got 01fde50...

Every build failed in both sweeps on the completion time, and in some
stops also on blocks that matched neither page. After the mend all four
pass, the earliest completion read 212.0 clk_core cycles after the restart
at 800 ps and 207.8 at 888.9 ps. ``make test-lp-cfg-reset`` runs the four
(CI lane 3).

The other eleven runs of ``rev/2.2/design.json`` give logs identical line
for line, apart from the simulator's closing lines, on the RTL before and
after the mend, with the new bench. With the metastable synchronizer models
(``BENCH_META=1``) all 36 runs pass. ``cfg_reset`` takes 5.0 s of the 17.8 s
that the 12 runs take together at four edge taps (the sign-off asks for
under 40 s).

``make test-handshake-lp`` gives 209 of 224 as before, the same 15 failures
of ``race`` and ``race_late`` with late first stages: there the core never
sees the new request rise, which is not this fault.

The layout
==========

``make lp-layout`` (4 threads) on 53241b1 laid out release 2.2 afresh in
about 5 minutes: router violations 0, antenna 0, setup +10.0 ps and hold
+5.8 ps at the flow's own reading. The clean clone's DEF and netlist equal
the working build's byte for byte.

clk_cfg's tree came out five levels deep where run record 18's had four:
its registers' clock pins sit at 247.2 to 258.8 ps at SS (about 190 ps
before), spread 11.6 ps. ``rst_n``'s path to ``u_rst_cfg``'s first flop is
45.1 ps at SS (60.0 ps before). The reset window of the handed-off models
grows with that latency (``checks/reset_window.py``):

.. code-block:: text

   SS: rst_n setup to clk_cfg -142.9 to -127.1 ps, SDFHx1_ASAP7_75t_R setup 36.1 + hold 2.9 = aperture 39.0 ps, window 181.9 ps
   FF: rst_n setup to clk_cfg -75.8 to -67.1 ps, SDFHx1_ASAP7_75t_R setup 17.1 + hold 1.3 = aperture 18.3 ps, window 94.1 ps
   window 181.9 ps (20 ps clock and data transitions)

The interface's table and the integration notes give 181.9 ps for release
2.2. No check of the project holds the window to a limit.

The sign-off
============

A clone of 53241b1 with an empty build folder, ``make lp-signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=7`` (31 min 31 s, release 2.0's layout
built first for the ``[frozen]`` boundary, beside DRC draws): SIGNOFF
PASS, 29 checks (lock, antenna, rebuilt, levels and record not applicable
in the clone, record written), and every own script passed: equivalence of
the final netlist, scan flush, the four-state check on RTL and netlist
with the register-file clocks, utilization, Vt mix, scan chains,
floorplan, clock tree, views and spare cells. ``runs/signoff.csv`` took
its rows (commit 016013b).

.. code-block:: text

   figure                                  257e97e (rr 18)      53241b1
   power_mw (goal at most 81.0)            74.79                74.88
     standard cells                        42.53                42.60
       clock / sequential / combinational  7.90 / 19.65 / 14.98 8.01 / 19.66 / 14.92
     register files, Liberty               18.93                18.95
   setup, func, SS / TT / FF (ps)          +7.8 / +227.7 / +295.3    +12.9 / +233.3 / +301.6
   out_* setup, func, SS (ps)              +83.2                +93.7
   hold, func, FF / SS / TT (ps)           +6.7 / +12.8 / +10.9      +7.9 / +24.5 / +11.2
   setup, shift, SS (ps)                   +306.5               +304.0
   port registers from the mean, SS / FF   5.1 / 11.8 ps        7.4 / 7.1 ps (at most 40)
   clock slew at registers, TT             17.8 ps              17.2 ps (at most 60)
   clk_core spread, every sink, SS         14.7 ps              24.4 ps (limit 40)
   clk_cfg spread, every sink, SS          -                    71.6 ps (limit 250)
   static drop VDD / VSS                   2.04 / 1.45%         2.04 / 1.45%
   wire length                             220,090 um           218,441 um
   placed cells                            50,612               50,660
   synthesized cells                       44,463               44,464
   cell area                               7,930.1 um2          7,954.8 um2
   utilization, routed                     58.6%                58.8%
   Vt mix RVT / LVT / SLVT                 83.46 / 10.83 / 5.72%     83.55 / 10.84 / 5.61%
   clk_cfg flops on chain 7                212                  212
   mutants, all / control                  96.7 / 90.0%         96.7 / 90.0%
   coverage, lines / branches              100 / 99.5%          100 / 99.5%

Hold at FF is +7.9 ps on ``in_data[60]`` into ``u_in``'s port register,
under the flow's aim of 10 ps. The one branch not covered is the ``else``
of the patched ``cde_cfg.sv`` at line 260, as before. clk_core's spread
over every sink is 24.4 ps: registers from 310.3 to 334.6 ps, the ten
register-file pins from 317.3 to 322.7 ps.

Each gate's enable meets its setup with +192.5 ps at SS or more
(``u_coef_ram``'s read) and its hold with +104.0 ps at FF or more (``make
lp-gate-enables``). The tree stage hung nine of the ten gates on taps and
``u_coef_ram``'s write gate straight on clk_cfg's root (its loads +13.9 ps,
+14.8 ps from clk_cfg's registers' mean of 203.3 ps at the tree's
estimate). Routed and extracted, clk_cfg's registers sit at 247.2 to 258.8
ps at SS and that pin at 187.2 ps, a spread over every sink of 71.6 ps
against the project's 250 ps for clk_cfg (``checks/clock_tree.tcl``; 54.0
ps at TT, 43.4 ps at FF). clk_core's spread over every sink is 24.4 ps at
SS, 15.7 ps at TT and 16.3 ps at FF.

The release run
===============

``signoff run signoff/cde_slice_1g25_lp.toml -j 6 --release --out
build/signoff_release_lp`` in a checkout of 016013b beside the project's
locked limits, on the clean clone's build folder of 53241b1 (so the lock
is judged): SIGNOFF PASS in 23 min 57 s, beside DRC draws, the hand-off and
release 2.2's gating check at two edge taps.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       21 of 21 items passed
   figures: power_mw=74.878 setup_slack_ns=0.012879 hold_slack_ns=0.007851 synth_cells=44464
            cell_area_um2=7954.8 wire_length_um=2.1844e+05
   SIGNOFF PASS cde_slice_1g25_lp: 31 passed; not applicable: antenna, rebuilt, levels

Its figures are the recorded run's to the last digit.

Hand-off
========

``make lp-handoff`` on the clean clone of 53241b1 after its sign-off: the
views' check passed (0 failed items), and the hand-off SDCs' check failed
in shift mode at SS against the sign-off:

.. code-block:: text

   ok    shift SS setup against the sign-off: here   296.825 ps, sign-off   303.967 ps, apart  -7.142 ps (within 15.0)
   fail  shift SS hold  against the sign-off: here    20.378 ps, sign-off    24.500 ps, apart  -4.122 ps (within 2.0)
   ok    shift FF setup against the sign-off: here   558.577 ps, sign-off   561.414 ps, apart  -2.837 ps (within 15.0)
   ok    shift FF hold  against the sign-off: here     7.115 ps, sign-off     7.851 ps, apart  -0.736 ps (within 2.0)
   FAIL handoff_sdc

The worst hold in both readings is on ``in_data`` into ``u_in``'s port
registers; the project's own timer reads the same 20.378 ps in functional
mode at SS, where the hand-off SDCs and the project's agree to 0.001 ps.
The gap is that of run record 18 (5.1 ps there), between the two timers'
readings of that path; ``lp-handoff-sdc`` in ``signoff/pending`` holds it
with the new figures. The hand-off was then gathered by the target's
remaining steps (the views, the GDS, the Vt mix, the leakage, the power
report, ``flow/handoff_manifest.py``): 14 files, committed as
``runs/19_handoff_release_2_2.manifest``. Its "uncommitted changes" are
the clone's ``runs/signoff.csv``, which the recorded sign-off wrote and
commit 016013b took.

Leakage (``make lp-leakage``, in the hand-off): 0.7009 mW before and
0.6811 mW after the return to RVT at TT, 1.0482 and 0.9217 mW at SS.

Other checks of the new RTL
===========================

- ``make test-gating-lp-edge2``: all 31 gates to their rules in every run
  at two edge taps, ``cfg_reset`` included (12 of 12, GATING PASS).
- ``make test-lp-mutants-weak``: both planted faults fail the check for
  their own reasons (2 of 2 as expected).
- ``BENCH_META=1 make test-lp-bench``: 36 of 36.

CI
==

``.ci/run`` on a clean clone of 016013b with an empty HOME, beside DRC
draws, passed 35 of 35 steps in 480 s (8 min 0 s). Its longest steps:
``test-signoff-eco`` 362 s, ``test-gating-lp`` 342 s, ``test-signoff``
247 s, ``early`` 232 s, ``grade-early`` 228 s, ``lp-early`` 224 s. The new
step ``test-lp-cfg-reset`` took 219 s (four builds side by side) and passed
its four runs; ``test-lp-mutants`` (137 s) ran every bench run, the sweeps
included, on the unmutated design before its 40 mutants.

DRC windows
===========

``signoff run signoff/cde_slice_1g25_lp.toml --only drc [--seed N] -j 3``
on the working build's layout of 53241b1, whose DEF and netlist equal the
clean clone's byte for byte (folders ``build/signoff_drc_lp_N``, two or
three at a time, 411 to 664 s each). Run record 18's 22 seeds covered 179
of the 180 windows here. Draws of seeds 400 to 445, stopped once their
windows were clipped and placed with ``tools/drc_windows.py``'s reading,
found seeds for the 13 windows that the first 14 draws had left; their
nine seeds were then drawn in full (400, 404, 405, 406, 414, 421, 438,
439, 443), and seed 404 drew the last window, x1y0.

.. code-block:: text

   build/signoff_drc_lp_none  drc pass 3 of 3 items, 490 s, 28850 stock markers; 36 windows, 36 new, 36 covered
   build/signoff_drc_lp_1  drc pass 3 of 3 items, 496 s, 26944 stock markers; 36 windows, 28 new, 64 covered
   ...
   build/signoff_drc_lp_369  drc pass 3 of 3 items, 454 s, 27371 stock markers; 36 windows, 0 new, 179 covered
   build/signoff_drc_lp_400  drc pass 3 of 3 items, 479 s, 28250 stock markers; 36 windows, 0 new, 179 covered
   build/signoff_drc_lp_404  drc pass 3 of 3 items, 491 s, 27141 stock markers; 36 windows, 1 new, 180 covered
   ...
   build/signoff_drc_lp_443  drc pass 3 of 3 items, 424 s, 26616 stock markers; 36 windows, 0 new, 180 covered
   covered 180 of 180 windows (20 x 9) in 31 draws
   never drawn: none

Every draw passed 3 of 3 items; the stock markers lie in the rules that
stock blocks break too, which the sign-off does not judge.
