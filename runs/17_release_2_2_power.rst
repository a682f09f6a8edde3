=================================================
17: release 2.2, power recovery on the 1.25 GHz grade
=================================================

Release 2.2 is release 2.1's function at 1.25 GHz with each register
file's read and write clock gated by its own access, ``ID`` revision 3,
and a new layout in release 2.0's die, pins and register-file places
(specification, Power (release 2.2)). ``lp.mk`` makes it: release 1.1's,
release 2.1's and ``rev/2.2``'s patches applied to a copy, the copy
synthesized by units as the grade is, and laid out with the grade's flow,
the gates' tree stage (``flow/cts_gated.tcl``) and release 2.2's settings
(``rev/2.2/flow_settings.tcl``). Its own target: at most 81.0 mW on the
workload at TT (``signoff/cde_slice_1g25_lp.toml``), with the standard
cells not above release 2.1's. Every power figure rests on the register
files' abstract Liberty models and is an estimate. Figures come from the
working build of the commit that adds this record unless they name
another run.

The breakdown
=============

``tools/power_breakdown.py`` on release 2.1's sign-off (run record 16,
``build/signoff/cde_slice_1g25_eco2``): 88.12 mW, of which standard cells
43.24 (clock 7.90, sequential 19.78, combinational 15.55), register files
44.89 (Liberty 31.56, the sign-off's drop-analysis power 13.33, fixed), and
0.68 of leakage within them. Of the register files' Liberty power, 30.81 mW
sit on their ten clock pins: 1.345 pJ an edge, rising and falling, on every
clock edge whether the port is accessed or not. The ports' enables were
high in 40.1% of the workload's cycles at each history bank's two ports,
80.2% at ``u_iro_ram``'s two and ``u_coef_ram``'s read, 80.2% and 60.1% at
``u_oro_ram``'s write and read, and never at ``u_coef_ram``'s write on
clk_cfg. The specification's Power section derives 12.61 mW from gating
each port by that enable, 75.5 mW expected in all.

The review
==========

The plan was reviewed before the RTL was written (design review, Release
2.2 review, P-1 to P-10). P-1, an ICGx1 alone on a register-file clock pin,
was found again by the first layout's sign-off below; P-2 to P-10 are
entered there with their runs.

Attempts
========

Each layout below is the flow of ``lp.mk`` from the same synthesis
(44,437 cells; the ten gates in the wrappers, 31 clock gates in all).

.. code-block:: text

   layout                         sign-off            power   standard  clock  seq.   comb.  cells
   A  gate drives the pin alone   electrical FAIL     75.77   43.50     -      -      -      53,672
   B  gate, then the pin buffer   PASS but record     75.84   43.58     7.81   19.80  15.96  53,672
   C  B, repair keeps the logic   PASS (record run)   75.20   42.94     8.42   19.72  14.79  50,267
   release 2.1                    PASS (run rec. 16)  88.12   43.24     7.90   19.78  15.55  52,765

A. The gate stood at its pin and drove it alone. Sign-off's electrical
check failed on the ten gated pins: 383 ps of slew at SS against the
kit's 320 ps (design review P-1). The run was stopped after its power
check, whose instances gave 75.77 mW with the drop-analysis power.

B. The gate drives the buffer that a free pin has had since release 1.0,
and the buffer drives the pin (``flow/macro_clock_gates.tcl``). Every check
passed (setup +13.2 ps at SS, hold +10.8 ps at FF), the record aside. Power
75.84 mW, 5.2 mW under the goal, but the standard cells drew 43.58 mW,
0.34 mW over release 2.1's. The breakdown put the excess in the top's
combinational cells, 5.85 mW against 4.90: cells that the repair had
rebuilt (7,240 against release 2.0's 5,027). The placement's repair took the
worst setup slack from +6.4 ps to +33.7 ps by rebuilding cones of logic,
for 3.4% more area, where release 2.0's stopped at +16.9 ps for 1.1%. The
specification's further candidates (``u_iro``'s turn window, the output
reorder, the clock tree) could not win that back: on the workload's
back-to-back blocks the turn gate is open 82.7% of the time against 80%
of traffic.

C. Release 2.2's repair sizes and buffers but rebuilds no logic
(``set_opt_config -keep_logic 1``, ``rev/2.2/flow_settings.tcl``). The
placement's repair stopped at +14.2 ps for 1.2% more area, and the layout
ended with 50,267 cells, none rebuilt. Setup met the flow's 10 ps margin.
The first build of C, in a scratch folder with the same settings, and the
build of ``make lp-layout`` are the same netlist and DEF, byte for byte.

The sign-off
============

``signoff run signoff/cde_slice_1g25_lp.toml --record`` on layout C:
SIGNOFF PASS, 30 checks (antenna, rebuilt and levels not applicable,
record written). Goals 7 of 7, the power goal among them; faults 5 of 5.

.. code-block:: text

   figure                                  release 2.1     release 2.2
   power_mw (goal at most 81.0)            88.12           75.20
     standard cells                        43.24           42.94
       clock / sequential / combinational  7.90 / 19.78 / 15.55   8.42 / 19.72 / 14.79
     register files, Liberty               31.56           18.93
     register files, drop-analysis power   13.33           13.33
     leakage within                        0.68            0.68
   setup, func, SS / TT / FF (ps)          +13.1 / +233.3 / +281.0   +13.0 / +232.2 / +283.2
   out_* setup, func, SS (ps)              +76.9           +108.2
   hold, func, FF / SS / TT (ps)           +8.0 / +28.2 / +18.2      +10.0 / +26.7 / +16.0
   setup, shift, SS (ps)                   +318.0          +296.1
   hold, shift, FF (ps)                    +8.0            +10.0
   port registers from the mean, SS        8.8 ps          9.9 ps (at most 40)
   clock slew at registers, TT             25.5 ps         17.2 ps (at most 60)
   static drop VDD / VSS                   2.34 / 2.28%    2.06 / 1.46% (at most 3%)
   wire length                             226,948 um      216,756 um
   vias                                                    414,762
   placed cells                            52,765          50,267
   cell area                               8,193.3 um2     7,911.5 um2
   utilization, routed                                     58.5%
   synthesized cells                       44,706          44,437
   mutants, all / control                                  96.7 / 90.0%
   coverage, lines / branches              100 / 99.5%     100 / 99.5%

The TT and FF setup figures leave out ``out_*`` paths, which the sign-off
reports apart. The drop falls with the power: the largest drop, 14.4 mV,
is at ``u_iro_ram``.

Power by unit, at TT (``make lp-power``, ``reports/power_breakdown.txt``;
release 2.2's column from the clean run below, the drop-analysis power of
13.33 mW in neither column):

.. code-block:: text

   unit              release 2.1   release 2.2   (mW)
   u_fft             9.46          9.92
   u_ifft            9.44          10.02
   top: clock tree   7.71          8.28
   top, other        4.90          2.53
   u_td              5.07          5.37
   u_cmul            2.93          3.11
   u_oro             1.09          1.09
   u_iro             0.97          0.98
   u_sum             0.53          0.55
   u_hist            0.50          0.54
   u_in              0.42          0.40
   u_iro_ram         6.91          5.57
   u_oro_ram         6.91          4.89
   u_coef_ram        4.10          2.89
   u_hist0_ram       6.90          2.85
   u_hist1_ram       6.90          2.85

The units' standard cells draw more than release 2.1's and the top's less,
for the reason that the cell counts below give: release 2.2's repair keeps
each cell in its unit, where release 2.0's rebuilt logic into cells named
at the top.

Register files and clock pins in release 2.2: each pin's edges a clk_core
cycle equal its enable's share of time high (0.401 at each history bank's
ports, 0.802 at ``u_iro_ram``'s and ``u_coef_ram``'s read and
``u_oro_ram``'s write, 0.601 at ``u_oro_ram``'s read, none at
``u_coef_ram``'s write), so the gates pass the accessed edges and no other.
The ten clock pins draw 18.19 mW, against 30.81; the saving on the
register files' Liberty power is 12.62 mW, against the 12.61 derived.

Clock gates, tree and thresholds
================================

Clock gates: 31 ICGx1, 10 of them new, two in each register-file wrapper.
Each gate stands at its pin beside the pin's BUFx4f (``reports/
cts_macro_clocks.txt``): fed from tree nets at level 3 and leaves, the
clk_core pins land -1.1 to +7.3 ps from the registers' mean at the tree's
estimate, and ``u_coef_ram``'s write pin on clk_cfg +69.7 ps.

The gates' enables (``make lp-gate-enables``, ``reports/rf_gate_enables.txt``,
the flow's timer on the final layout's extraction): every gate's ``ENA`` is
driven by the enable's own last cell (an inverter, or ``u_coef_ram``'s read
AND), and the register file's ``ren_in`` or ``wen_in`` hangs on the same
cell, directly or behind one or two buffers (``u_coef_ram``'s both ports,
``u_iro_ram``'s write). So each gate takes its enable ahead of the pin's
buffers, as design review P-2 asks; no hold buffer stands on any of these
nets. Setup at SS on ``ENA``: +199.4 ps on ``u_coef_ram``'s read (the
review's estimate +128 ps), +315.8 to +447.3 ps on the other clk_core
gates, +4512.7 ps on ``u_coef_ram``'s write on clk_cfg. Hold at FF: +102.8
to +147.9 ps.

``checks/clock_tree.tcl`` on the final layout, extracted, at SS: clk_core's
9,568 register clock pins from 305.1 to 322.9 ps, and every sink with the
register files' ten pins from 305.1 to 322.9 ps: 17.8 ps over every sink
(limit 40 ps; release 2.1 29.3 ps). clk_cfg: 16.8 ps over every sink
(limit 250 ps). The same check at the other corners, on the clean run's
layout (``CHECK_CORNER=FF`` and ``TT``, with the 800 ps period):

.. code-block:: text

   corner   clk_core insertion, spread   file pins      clk_cfg insertion, spread
   SS       305.1 to 322.9, 17.8 ps      309.5 to 315.8  165.7 to 182.5, 16.8 ps
   TT       215.2 to 228.8, 13.6 ps      216.8 to 220.7  113.3 to 125.6, 12.3 ps
   FF       164.3 to 180.1, 15.8 ps      165.0 to 167.7   84.1 to  95.8, 11.7 ps

All pass (limit 40 ps at clk_core, 250 ps at clk_cfg).

Vt mix (``checks/vt_mix.py``): RVT 82.89%, LVT 11.08%, SLVT 6.03% (release
2.1: 87.33 / 8.57 / 4.10%). The return to RVT found slack to try on 5,189
of 5,599 SLVT cells and 5,425 of 8,658 LVT cells, and swapped 2,588 and
3,386 (layout B: 3,324 of 5,430 and 6,166 of 10,407).

Leakage (``make lp-leakage``, standard cells and register files), before
and after the return to RVT; release 2.1's cells are release 2.0's:

.. code-block:: text

   corner   release 2.0 before / after   release 2.2 before / after   (mW)
   TT       0.7064 / 0.6764               0.6991 / 0.6815
   SS       1.0864 / 0.8928               1.0371 / 0.9239

Cells by unit and threshold (``flow/cell_mix.py --units``, final netlist):

.. code-block:: text

   final netlist        release 2.0 and 2.1   release 2.2
   standard cells       52,765                50,267
     RVT / LVT / SLVT   46,081 / 4,523 / 2,161   41,665 / 5,572 / 3,030
   flops                9,811                 9,818
   clock gates (ICGx1)  21                    31
   u_fft                11,833                12,618
   u_ifft               11,606                12,864
   u_td                 8,608                 9,648
   u_cmul               4,022                 4,369
   u_oro                1,185                 1,201
   u_iro                1,055                 1,107
   u_cfg                755                   762
   u_sum                699                   743
   u_hist               479                   531
   u_in                 316                   318
   u_ctrl               239                   243
   rest (top)           11,968                5,863

A cell counts to the unit whose name it carries. Release 2.0's repair
rebuilt logic into cells named at the top (5,027 of them); release 2.2's
sizes and buffers cells in place, which keep their unit's name, so its
units grow and its top shrinks. Release 2.1's cells are release 2.0's (no
cell added or removed, spare cells in place). The seven more flops are
release 2.1's saturation flag's, synthesized here rather than drawn in
spare cells.

Utilization (``checks/utilization.py``, floorplan): 54.18%, in release
2.0's window of 53 to 62%.

Own checks
==========

The project's own scripts on layout C, in the clean run below (``make
lp-own-checks``):

.. code-block:: text

   equiv        eqcheck: EQUIVALENT, 6_final.v equals the patched RTL (registers
                free, from reset, scan_en at 0; 5 register files compared at their pins)
   scan flush   18 passed: 7 clk_core chains of 1,366 to 1,367 flops and clk_cfg's
                chain of 202, chains 0 to 5 inverted; 9,568 clk_core and 202 clk_cfg
                flops flushed, 48 spare flops off the chains
   xcheck       40 passed: RTL and netlist, the outputs known after reset and the
                ten register-file clock pins x or z at 0 of 11,815 samples
   utilization  54.18% (window 53 to 62%)
   vt_mix       RVT 82.89%, LVT 11.08%, SLVT 6.03% of 50,267 cells
   scan_chains  clk_core chains 1,366 to 1,367 flops, spread 0.07% (limit 5%)
   floorplan    release 2.0's five register-file places; pins 131 south, 63 west;
                55,258 routed signal nets, none above M7
   clock_tree   clk_core 305.1 to 322.9 ps, 17.8 ps over every sink; clk_cfg 165.7
                to 182.5 ps, 16.8 ps
   views        0 failed items, 17 ports (194 bits)
   spares       480 spare cells in 24 clusters, fed by 144 tie cells
   lp-power     the breakdown above, 75.204 mW in all

Gating, mutants and bench
=========================

``make test-gating-lp``: all 31 gates in all 11 runs of release 2.2's bench
at four edge taps and 800 ps, the 21 earlier gates to their rules and the
ten new ones to theirs: 2,758,558 cycles checked at the ten pins, 943,985
edges (941,576 on an access, 2,409 in shift), none wrong; read data held
in 991,942 cycles without a read, and equal to a free clock's in 1,421,962.
``make test-gating-lp-edge2``: the same at two edge taps, 11 of 11.
``make test-lp-mutants``: 40 of 40 mutants killed (each gate's enable stuck
at 1, stuck at 0, inverted, and its SE tied low); mutant 0 passes every
run. Each mutant dies on the first run, so no run set leaves a survivor:
``make test-lp-mutants-weak`` plants two faults instead (read clocks taken
past their gates, which the bench passes; a plain AND for a write gate and
a read port that does not hold), and the check fails on each for its own
reason, as it must. ``make test-lp-bench``: 11 of 11 runs pass.

Weaknesses of these checks:

- ``scan_en`` is the checker's own stimulus: the bench holds it low, so the
  checker raises it for 24 clk_core cycles of the power-on reset, while
  every gate is open anyway. Scan capture through the gates is not checked
  by simulation.
- In release 2.2's check alone, the windows of the earlier swap gates of
  ``u_ctrl`` and ``u_cfg`` also take the bench's restore runs and the two
  clk_core edges after clk_core restarts behind a reset of clk_cfg alone:
  release 2.1's bench sends the page through the swap handshake there,
  outside the window that release 1.0's bench gave.
- The held-word check fails only if read data changes without a pin edge,
  which the model never does; the comparison with a free clock skips bits
  never written.
- The simulations are without delays: glitches on the gated clocks are left
  to static timing.

The clean run
=============

A clone of 96403c2 with an empty build folder: ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=7 SIGNOFF_JOBS=2`` ran 105 min 24 s of
wall time and ended without a make error. A DRC draw of release 2.2's
layout ran beside its last 19 minutes.

.. code-block:: text

   SIGNOFF PASS cde_slice: 28 passed
   SIGNOFF OPEN cde_slice_eco1 (not signed off): 28 passed; open: equiv
   SIGNOFF PASS cde_slice_1g25: 29 passed
   SIGNOFF PASS cde_slice_1g25_eco2: 29 passed
   SIGNOFF PASS cde_slice_1g25_lp: 29 passed
   (not applicable in the clone: lock, antenna, rebuilt, levels, record)

Release 1.1 stays open on its pending ``tool:`` row, tried again here:
the sign-off's equiv left 149 of 9,719 registers' next states undecided,
the same twiddle multipliers' product registers, while the project's
two-step proof passed. Release 1.0's and 2.0's starts equal their
manifests (``checks/release_start.py``: 3 files each). The own scripts
passed on all five layouts: equivalence (releases 1.1 and 2.1 in two
steps), scan flush 18 of 18 on each, the four-state check 38 of 38 (40 of
40 on release 2.2's), utilization, Vt mix, scan chains, floorplan, clock
tree and views on each, the spare cells on releases 2.0, 2.1 and 2.2, and
the hand-off SDCs on release 2.1's. ``runs/signoff.csv``, recorded again,
is byte for byte the committed file. Release 2.2's figures are those of
the working build's sign-off above, to the last digit.

The release run
===============

``signoff run signoff/cde_slice_1g25_lp.toml -j 3 --release --out
build/signoff_release_lp`` in the working tree of 96403c2 on the clean
run's build folder (so the lock is judged), beside three DRC draws:
SIGNOFF PASS, 31 checks passed (antenna, rebuilt and levels not
applicable), nothing left out, in 58 min 10 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed  (29441 markers in 13 stock rules)
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       21 of 21 items passed
   figures: power_mw=75.204 setup_slack_ns=0.012981 hold_slack_ns=0.010035
            synth_cells=44437 cell_area_um2=7911.5 wire_length_um=2.1676e+05
   SIGNOFF PASS cde_slice_1g25_lp: 31 passed; not applicable: antenna, rebuilt, levels

Its figures are the recorded run's to the last digit: power 75.204 mW,
setup +12.981 ps at SS, hold +10.035 ps at FF, 50,267 cells, 216,756 um of
wire. The eleven planted faults (``lp_*``: utilization, scan chain cut,
pin on the north edge, crossed chain in the flush, missing reset, all
SLVT, a deleted view arc, a signal on M8, one gate in equivalence, a slow
leaf in the tree, an input budget in the hand-off SDC) each made their
check fail with its own message. The sign-off's worst setup over every
path, ``out_*`` included, is +197.9 ps at TT and +245.5 ps at FF.

DRC windows
===========

Release 2.2, ``signoff run signoff/cde_slice_1g25_lp.toml --only drc
[--seed N] -j 4`` on the clean run's layout (folders
``build/signoff_drc_lp_N``, three at a time, 600 to 826 s each; the draw
without a seed first, which is the sign-off's own). The seeds are release
2.1's (run record 16), which covered all but x0y0 here, and seed 234,
found by draws of seeds 200 to 256 stopped once their windows showed, as
one that draws x0y0.

==========  =======  =============  ===========  =======
draw        verdict  stock markers  new windows  covered
==========  =======  =============  ===========  =======
sign-off's  pass     29,441         36           36
seed 1      pass     27,391         28           64
seed 2      pass     28,445         19           83
seed 3      pass     27,793         19           102
seed 4      pass     29,311         11           113
seed 5      pass     28,168         9            122
seed 6      pass     25,604         13           135
seed 66     pass     27,554         9            144
seed 69     pass     28,128         6            150
seed 113    pass     25,748         6            156
seed 134    pass     26,851         3            159
seed 102    pass     27,850         3            162
seed 73     pass     28,968         4            166
seed 35     pass     27,246         4            170
seed 29     pass     28,055         4            174
seed 28     pass     27,787         3            177
seed 62     pass     26,789         2            179
seed 17     pass     26,268         0            179
seed 234    pass     26,544         1            180
==========  =======  =============  ===========  =======

``tools/drc_windows.py`` on the 19 folders: covered 180 of 180 windows (20 x
9) in 19 draws; never drawn: none. Every draw passed 3 of 3 items; the
stock markers lie in the rules that stock blocks break too, which the
sign-off does not judge. Seed 17, which gave release 2.1's last window,
gave none new here.

Hand-off
========

``make lp-handoff`` on the clean clone of 96403c2 after its ``make
signoff`` (927 s): the views' check passed (0 failed items) and the
hand-off SDCs' check passed 92 items, shift setup 7.7 ps under the
sign-off's at SS and 3.3 ps at FF (within 15 ps), hold within 0.9 ps
(within 2 ps). ``build/cde_slice_1g25_lp/handoff`` holds 14 files with
their ``MANIFEST``: GDS, LEF, netlist, Liberty and SPEF at SS and FF, the
func and shift SDCs at SS and FF, the Vt mix, the leakage before and after
the return to RVT, and ``power_breakdown.txt``. The manifest is committed
as ``runs/17_handoff_release_2_2.manifest``.

CI
==

``.ci/run`` on a clean clone of a7bad46 with an empty HOME, alone on the
machine, passed 33 of 33 steps in 534 s (8 min 54 s), within CI's 20
minutes. Its longest steps: ``test-signoff-eco`` 476 s, ``test-signoff``
345 s, ``test-gating-lp`` 330 s, ``grade-early`` 311 s, ``test-eco2`` 307 s.
Release 2.2's steps: ``lp-src`` 0 s, ``test-signoff-lp`` 41 s,
``lp-ci-place`` 54 s, ``lp-check-floorplan`` 7 s, ``lp-equiv`` 75 s,
``lp-early`` 296 s, ``lp-xcheck`` 3 s, ``lp-xcheck-rf-selftest`` 4 s,
``test-gating-lp`` 330 s, ``test-lp-mutants`` 204 s (40 of 40 killed).
An earlier clone, of f17a212 before lane 8 took ``lp-xcheck`` and its
self-test, passed 31 of 31 in 329 s beside release 1.0's sign-off of a
clean ``make signoff``.
