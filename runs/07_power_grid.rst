===================================
07: power grid for the static drop
===================================

The requirements (Targets) allow a static drop of 3 % per rail. The first
whole sign-off run (run record 08, layout of commit 3a21491) failed it:

.. code-block:: text

   FAIL  ir  0 of 2 items passed
         fail drop/VDD: 5.3709 % (at most 3), 37.6 mV at u_iro_ram.u_mem (25.78, 22.56)
         fail drop/VSS: 4.5887 % (at most 3), 32.1 mV at u_hist0_ram.u_mem (73.3, 25.2)

The feed points stay as ``signoff/cde_slice.toml`` gives them: three on the
M9 strap under each bump, bumps 43.2 um apart on each rail, staggered by
10.8 um. The grid changed; the feed points did not.


Where the drop lay
==================

Read from the sign-off's voltage and current files of the failing run:

- The register files. Each draws 5.7 to 9.2 mW in the analysis, over ten
  times the cells' density. Per rail, one 0.12 um core M5 strap crossed each
  macro, with one via of two V4 cuts on each M4 supply bar. At
  ``u_iro_ram`` each bar carried about 0.9 mA into its via (5.9 ohm, 5 mV),
  the strap's V5 vias up to M6 about 2.2 mA each, and the 0.288 um M6 straps
  1.4 mA over 5.7 um (7.5 ohm, 10 mV) to the M7 strap west of the macro.
  The macro read 12 mV more than the worst cells around it.
- The M8 and M9 mesh. Straps of 1.6 um, each rail every 21.6 um, give a
  sheet of 5.4 ohm a square in each direction (M9 has 0.401 ohm a square).
  Each bump feeds about 14 mA (109 mA on eight bumps a rail), all into one
  strap; the largest segment current, beside a feed point, was 11.2 mA.
  The cells south of y = 45 um dropped 25.4 mV (VDD) and 27.1 mV (VSS),
  3.6 % and 3.9 %.


The change
==========

``flow/pdn.tcl`` and the grid's lines of ``flow/settings.tcl``:

- M8 and M9: each rail every 7.2 um in place of 21.6, still 1.6 um wide, the
  width that passed the deck before (M8 allows 2.0 um at most). VSS runs at
  7.56 um plus multiples of 7.2, and VDD 3.6 um east of it, so every bump
  still stands on a strap of its rail. The M9 straps are still the block's
  supply pins.
- A macro grid of M5 straps over each register file: 0.216 um wide, each
  rail every 1.2 um, 13 across the 8.36 um macro. They start 0.58 um in from
  each edge, clear of the 128x64 file's pin column and its M5 keep-out. The
  middle strap is VSS and lies over the middle of the bars, with VDD straps
  0.6 um to either side. They take V4 vias onto every M4 supply bar they
  cross and V5 vias up to the core's M6 straps. The core's M5 straps now
  stop at the macro's halo.
- M1, M2, M5, M6 and M7 of the core grid are unchanged, so the signal
  layers lose no tracks outside the macros.

Share of each part, from a quick analysis of the project's own with the drop solver
of the place-and-route tool. It used the placement of commit 3a21491 with its
wires taken off, the sign-off's instance powers and macro powers, the
per-square and per-cut resistances of the sign-off's run, and the same feed
points. On the old grid this model reads about 0.5 points above the
sign-off:

.. list-table:: worst drop, own estimate (%)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst cell, VDD / VSS
   * - as in commit 3a21491
     - 5.83
     - 5.13
     - 3.11 / 3.09
   * - mesh at 7.2 um only
     - 4.36
     - 3.79
     - 1.49 / 2.08
   * - macro M5 straps only
     - 3.31
     - 3.15
     - 2.98 / 3.11
   * - both (this change)
     - 1.65
     - 2.08
     - 1.39 / 2.08


Before and after (sign-off)
===========================

Before: run record 08. After: the layout rebuilt with this grid (``make
gds`` into a build folder of its own, 7 min 9 s with synthesis, 4 threads). It was
judged through a copy of ``signoff/cde_slice.toml`` whose ``[files]`` name
that build, every other line kept. That run was ``--only power,ir`` (11 min
27 s), then ``--only slack,routing,drc,grid`` (10 min 10 s). All six checks
passed.

.. list-table:: static drop (sign-off)
   :header-rows: 1

   * - where
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - worst, limit 21 mV (3 %)
     - 37.6 mV (5.37 %), u_iro_ram
     - 14.6 mV (2.08 %), u_iro_ram
     - 32.1 mV (4.59 %), u_hist0_ram
     - 14.3 mV (2.04 %), clock buffer by u_hist0_ram
   * - register files, range
     - 27.0 to 37.6 mV
     - 10.5 to 14.6 mV
     - 25.6 to 32.1 mV
     - 9.1 to 11.4 mV
   * - cells south of y = 45 um
     - 25.4 mV
     - 10.9 mV
     - 27.1 mV
     - 14.3 mV
   * - cells north of y = 45 um
     - 17.9 mV
     - 8.5 mV
     - 21.1 mV
     - 9.3 mV

The worst VSS point is now the read and write clock buffers of
``u_hist0_ram``, at (78.9, 40.5). They stand at the end of a row where it
meets the macro's halo, and their current runs along the M1 and M2 rail to
the first core M5 strap.

.. list-table:: other figures (sign-off)
   :header-rows: 1

   * - figure
     - before
     - after
   * - power on the workload at TT
     - 76.1 mW
     - 76.33 mW
   * - internal / switching / leakage
     - 49.7 / 13.7 / 0.69 mW
     - 49.95 / 13.71 / 0.668 mW
   * - of it, register files
     - 40.5 mW
     - 40.53 mW
   * - setup / hold slack, func
     - +31.6 / +10.2 ps
     - +14.1 / +10.0 ps
   * - routing, router violations
     - passed, 0
     - passed, 0
   * - drc (36 of 180 windows)
     - passed
     - passed
   * - grid
     - passed, 7 items
     - passed, 7 items
   * - wire length
     - 216,403 um
     - 215,062 um

The setup slack fell mostly because the rebuilt layout also went through
the threshold recovery stage (run record 06), which spends setup slack down
to the flow's 10 ps margin (+13.5 ps there). Cell area (7,669.6 against
7,581.0 um2) and cell count (48,179 against 47,537) differ mostly through the
other flow changes of the same working tree: the layout of run record 06,
with the old grid, had 7,657.8 um2 and 48,146 cells. Global routing ended
with no overflow.
Its tightest area stays over ``u_hist0_ram``, where the macro's M5 straps
now stand: 89 % of what the detailed router can fill, against 86 % before.


Register-file power in the drop analysis
========================================

The drop analysis adds the specification's 2 and 3 mW (2 mW per 64x64 file,
3 mW per 128x64 file, 12 mW for the five) to each file's own Liberty power.
The kit's register files state 1.345 pJ on each edge of each clock pin,
about 6.2 mW a file with both clocks at 1.125 GHz. The files therefore count
40.5 mW in the analysis, where the specification's figures alone give
12 mW:

.. list-table::
   :header-rows: 1

   * - instance
     - Liberty
     - added
     - in the analysis
   * - u_iro_ram, u_oro_ram (64x64)
     - 6.21, 6.20 mW
     - 2 mW
     - 8.21, 8.20 mW
   * - u_hist0_ram, u_hist1_ram (128x64)
     - 6.20, 6.20 mW
     - 3 mW
     - 9.20, 9.20 mW
   * - u_coef_ram (64x64, write clock clk_cfg)
     - 3.74 mW
     - 2 mW
     - 5.74 mW
   * - all five
     - 28.5 mW
     - 12 mW
     - 40.5 mW

The drop is judged on the larger figure, and it meets 3% on it. With the
files at the specification's figures alone (47.8 mW for the block), the
project's own estimate gives 1.19% (VDD) and 1.43% (VSS) on the new grid,
and 2.14% and 2.32% on the old one.


What was not checked
====================

- The whole sign-off was not rerun on this layout: only power, ir, slack,
  routing, drc and grid. LVS, electrical, clocks and the rest were not run.
- The drc deck still runs on 36 of the die's 180 windows. The markers that
  it does not judge (rules that stock blocks break too) rose from 20,212 in
  13 rules to 29,252 in 15. Most of the rise is V7.M8.AUX.2, from 4,238 to
  13,324. That rule asks each V7 cut to be exactly as wide as the M8 wire
  above it, which no via onto a wide strap can be, and there are three
  times as many M8 straps now. The two new rules, GATE.S.1 (11) and
  GATE.ACTIVE.S.4 (2), concern the cells' own layers, not the grid.
- Current density: the kit gives no DC current limits, so none was judged.
  The largest segment current, on M9 beside a feed point, fell from
  11.2 mA to 6.0 mA (VDD) and from 9.7 mA to 3.9 mA (VSS).
- M8 and M9 straps of 2.0 um, the LEF's largest width, were not tried in
  the deck. In the project's own estimate they gained 0.2 points over 1.6 um.
- The rebuilt layout came from the working tree, which also held other
  flow changes then in progress (scan stitching, threshold recovery). The
  layout in ``build/cde_slice`` still has the old grid until it is rebuilt.
