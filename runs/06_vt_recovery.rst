==========================================
06: threshold-voltage recovery after route
==========================================

The requirements ask for cells to move to RVT beyond closure, with no setup
or hold failure, and for leakage at TT before and after. The routed layout
already met the Vt mix (SLVT 8.5 %, RVT 73.9 %), so the recovery stage only
cuts leakage.

The stage (``make vt``, between ``5_route`` and ``6_final``) works in two
sessions. The first (``flow/vt_recover.tcl``) extracts the routed wires, as
the final stage does, and tries each LVT and SLVT cell off the clock trees
on its RVT twin: SLVT first, since at TT one of its cells leaks about ten
times an LVT cell and a hundred times an RVT one, then LVT, each by setup
slack, most first. A cell is tried only with 10 ps of setup slack over the
flow's setup margin. Batches start at 2000 cells; after each, setup and
hold are timed at SS and FF and must stay at or above the flow's margins
(``setup_margin`` and ``hold_margin``, 10 ps each, or the slack at the start
where that is lower), with no new slew, capacitance or fanout violation. A batch that fails is undone and halved,
one that holds doubles the next, and a single cell that fails is kept back.
The second session (``flow/vt_swap.tcl``) applies the list to the routed
database, which was never extracted, since extraction drops the router's
patches. Before each swap both sessions compare the two masters' outline,
pins and obstructions shape by shape; implant shapes, which name their
flavor's layer, are compared by place. All 99 pairs in use agree, so no wire
moves. Fill is taken out and placed again around the new flavors, and the
router's check of the whole die still finds 0 violations.

The first version compared implant layers too and refused every pair.
The second froze every cell of a failing batch that lay on a failing path:
it kept back 6580 cells and swapped 5199, for 8 % less leakage at SS. The
slack of a cell does not show what its slower output slew and its new input
capacitance do to the paths beside it, so most of those cells had failed for
others. Halving the failing batch instead swapped 7484 cells and kept back
1101; the stage takes about 4 minutes and 5388 timed batches.

Figures of the sign-off (``--only power,slack`` before, ``--only
power,slack,clocks,electrical`` after; all passed) and of the flow, on one
routed layout without and with the stage: the flow of commit 44bfb7c, with
the scan chains ending on flops that the reset sets
(``flow/scan_reset.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - leakage at TT, whole block (sign-off power)
     - 0.692 mW
     - 0.668 mW
   * - of it, standard cells (register files 0.645 mW)
     - 0.047 mW
     - 0.024 mW
   * - leakage at SS, whole block (flow report)
     - 0.979 mW
     - 0.837 mW
   * - total power on the workload (sign-off)
     - 76.61 mW
     - 76.26 mW
   * - RVT / LVT / SLVT share (``checks/vt_mix.py`` on the DEF)
     - 73.89 / 17.64 / 8.47 %
     - 89.44 / 7.28 / 3.29 %
   * - RVT / LVT / SLVT cells
     - 35576 / 8492 / 4078
     - 43060 / 3504 / 1582
   * - of them flops (9711)
     - 9117 / 459 / 135
     - 9290 / 327 / 94
   * - setup slack, func SS / TT / FF (sign-off)
     - +33.3 / +263.1 / +323.9 ps
     - +13.5 / +247.1 / +316.9 ps
   * - hold slack, func SS / TT / FF (sign-off)
     - +30.0 / +18.2 / +8.9 ps
     - +29.7 / +17.9 / +8.9 ps
   * - setup SS / hold FF (flow, final stage)
     - +25.1 / +10.0 ps
     - +10.0 / +10.0 ps
   * - standard cells, cell area
     - 48146, 7657.8 um2
     - 48146, 7657.8 um2

Leakage of the standard cells at TT fell by half, that of the block by
3.4 %: the register files' Liberty gives 0.645 mW of leakage, which no
swap touches. At SS, where the flow times, the cells leak about seven times
as much as at TT, and the block's leakage fell by 14 %.

Open: 1568 SLVT cells remain (1582 with the clock trees), 365 of them kept
back by timing and the rest short of the 10 ps of slack at their turn. A
swap from SLVT to LVT, which saves nine tenths of an SLVT cell's leakage for
under half the delay, is not tried: the requirements name RVT. Setup at SS now ends at
the flow's margin, so later edits have no slack to spend. The hold figure of
the sign-off at FF (+8.9 ps) lies under the flow's 10 ps aim both before and
after; the stage did not move it.
