==========================================================
13: release 1.1 with metastable synchronizers, and its ECO
==========================================================

The benches run at zero delay, so each crossing takes exactly two edges and
the phases at which the two clocks meet are those of the bench's fixed
periods. The bounds of release 1.1's restore were argued with one edge of
metastability at each crossing, but never simulated so. This run adds a
simulation of that edge, which found one fault of the design (E-10), three
of the bench (E-11 to E-13) and one statement of the interface that did not
hold (E-14). The fix of E-10 changes the patched RTL, so the ECO was made
again from its first step.

Metastable synchronizers
========================

``tests/meta`` holds simulation models of ``cde_sync2`` and
``cde_rst_sync``. Where the input has changed since the last edge, the
first stage keeps the old value with a probability of one half, so the
output follows after two or three edges, each synchronizer drawing on its
own. ``tests/meta/run.sh`` builds the benches with these models in place of
the RTL's and runs every run on seeds 7, 8 and 9:

- ``release``: release 1.0's RTL and bench, 7 runs;
- ``eco``: the patched copy of release 1.1, 10 runs;
- ``eco-reset``: the same with the reset synchronizers late as well, and
  the bench told so (``+reset_edges=3``);
- ``release-reset``: release 1.0 with late reset synchronizers. Its locked
  bench has no such setting (E-13), so this pass is a listed miss.

The first three form ``make test-meta``, which ``make test`` runs. A run
fails on the bench's verdict, and the whole fails where no synchronizer
took a late edge: with the probability set to 0 it ends "no synchronizer
took a late edge". With a first stage held three cycles, longer than any
flop can, the bench fails run ``errors`` ("ERR_ABORT lost", seed 7).

Findings
========

Runs of the first patched copy on 24 seeds, reset synchronizers at two
edges, failed 16 of the 72 runs of ``restore``, ``restore_meet`` and
``restore_flow``. The other seven runs passed on every seed, and every
failure was a ``STATUS`` read or a count of the bench; no block was judged
wrong::

    restore 18, after a second reset of clk_core alone: STATUS 0003: restore pending (bit 3)
      clear in a read taken 29.5 ns after rst_n fell, at or after the rising clk_cfg edge 6 after it
    restore 6, after a second reset of clk_core alone: STATUS 0002: restore pending fell
      31.5 ns after rst_n rose, before the drain of 160 clk_core cycles
    reset at clk_cfg edge 33 after the CTRL swap: STATUS showed the swap complete 158.0 ns after
      the in_sob of the last old-page block, before a whole drain and the acknowledge's crossing (158.1 ns)
    no reset of the sweep fell after the core's acknowledge of the swap and before u_cfg completed it

E-10. The first two come from one race. A second reset of clk_core alone
falls after the core has raised ``swap_ack`` for a restore. The core's
reset clears the acknowledge, but ``u_cfg``'s first synchronizer flop has
caught it, so ``u_cfg`` takes it and ends the restore. Monitors in a scratch
copy showed the two outcomes. In one the core left reset while
``swap_req`` was still high and loaded the page from it within 4.4 ns, so
that ``u_cfg`` never saw the tag fall: the core held the page, and bit 3
fell sooner than the interface allowed. In the other ``swap_req`` fell
first, the core held no page, and ``restore pending`` fell and rose again
within three clk_cfg cycles (33 times in the 72 runs), so a read in that
cycle showed bit 3 clear. The zero-delay bench never met the
race, because its second resets fall on a grid of eight clk_core cycles and
its clock phases repeat.

The fix: bit 3 shows ``restore pending`` or a loss that ``u_cfg`` sees while
no swap and no restore is pending (``restore_shown``), so it no longer falls
between two restores once the loss is seen. The specification states the
race, both outcomes and why the 48-edge bound still holds, and the bench
takes a fall of bit 3 from the sixth clk_cfg edge after such a second reset
as the core holding the page, and then judges blocks with it.

E-11. The bench's lower bound on a swap's completion counts 161 clk_core
periods of 888.889 ps, but its clock runs at 888 ps, since the half period
is rounded to the picosecond (the sign-off's bench check reports "the runs
applied 0.888 ns"). The bound was 0.14 ns too strict. The bench now reckons
every bound in the period that it runs.

E-12. The sweep of a reset over a swap's acknowledge counted a hit only
where a restore followed. Where the core took the page again from the
request still up, the reset had met the window but was not counted. A hit
is now a reset that falls while the swap reads pending and after the
acknowledge, and a third pass of the sweep falls 2.5 ns later with the
1.9 ns pulse.

E-13. With the reset synchronizers late as well, release 1.0's run
``reset`` failed on 9 of 16 seeds ("block 0 (in_sob at cycle 47): beat 0
missing"): the block sent in the first cycle after reset came one edge
before the core left it, and its beats then set ``ERR_STRAY``. The
interface takes beats only from the fourth edge after ``rst_n`` rises, so
the design is right and the bench's timing is that of two edges. Release
1.1's bench takes ``+reset_edges=3``; release 1.0's is locked.

E-14. With late reset synchronizers and the new sweep, one run of
``restore`` (seed 1 of 16) read ``STATUS`` 0017 after a reset of clk_core
alone: ``ERR_ABORT`` of the block that the reset cut, raised one core cycle
before the reset took effect and caught by clk_cfg's synchronizer before it
was cleared. Later reads showed it clear. The interface said that the reset
clears the bit; it now says that reads before the sixth clk_cfg edge after
``rst_n`` falls may show it, and the bench allows that. Release 1.0's RTL
has the same path.

After the fixes, 12 seeds of ``eco`` (120 runs) and 16 seeds of
``eco-reset`` (160 runs) passed, and the zero-delay runs (probability 0)
passed all 30. ``make test-meta`` meets the race of E-10 in 3 of its 6 runs
of ``restore_meet``, where the bench reports a restore "ended on the
acknowledge given before the second reset". A copy of the bench, not
committed, put the second reset at every clk_core cycle from 150 to 229
after the first reset ends, in place of the bench's four delays around the
acknowledge: all 10 runs passed on 6 seeds with metastable synchronizers,
with 0 to 3 restores a run ended on such an acknowledge, and
``restore_meet`` passed at zero delay on 2 seeds, where the race was not
met.

Synthesis of the patch
======================

Before the fix, the patched synthesis was run again with the synthesis
tool's record of how release 1.0's synthesis built its operators, written by
the same script (its netlist byte for byte release 1.0's) and read back as a
guide (``tools/README.rst`` names the commands). The aim was a netlist whose
multipliers the sign-off's equiv could match with release 1.0's. 278 of 288
operators were built as the record tells, and the netlist was byte for byte
the one without the record: the multipliers differ by their mapping to
cells, not by the choice of operator. Synthesizing release 1.0's RTL with
one change alone (the ``ID`` constant in ``cde_pkg``, or ``u_oro``'s clear)
changed the cones of 3,900 to 4,000 registers across every unit, by a
structural hash of each register's cone with cell sizes and buffers left
out. No setting of the synthesis keeps the unchanged units as they were, so
the record was not kept.

The equiv check was run again on the release 1.1 layout of commit 092d765
with signoff 1.6d, the same version: the same 148 registers undecided, in
662 s. The pending row stays.

The ECO again
=============

The patched synthesis of the fixed RTL has 42,237 cells and 9,719 flops.
The stage ran from its first step on the working build, in about a minute
from synthesis to GDS:

- 7_1 patch: 212 endpoints, 419 gates and 8 registers added, 268 gates
  swept, 722 nets touched; the 8 registers on clk_cfg's chain 7 as before;
- 7_2 place: 427 new cells among the locked start cells, 389 um of
  displacement in all, 14 moved over 12 rows, the farthest 4.6 um;
- 7_3 route: repair added 4 cells and changed 15 nets; 0 router and 0
  antenna violations.

The swept gates and the added registers are those of the first ECO, so
``eco/eco1/frozen_except.toml`` is unchanged. The goal on cells added is
derived again from the patch's size: 419 gates and 8 registers (427 cells)
and a tenth more for repair gives at most 469. The patch still touches 722
nets, so nets rerouted stays at most 1,083.

Worst slack in ps on the working build, from the flow's extraction, one
corner a session, with ``scan_en`` free (``make eco-layout-reports``). Total
negative slack and violating endpoints are 0 in every case.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - 10.0
     - 9.8
     - 32.2
     - 32.2
   * - func, fast
     - 297.7
     - 297.6
     - 10.3
     - 10.6
   * - shift, slow
     - 496.8
     - 385.4
     - 32.2
     - 32.2
   * - shift, fast
     - 695.6
     - 651.4
     - 10.3
     - 10.6

The sign-off's frozen check passes on the working build (cells_added 431,
cells_removed 268, cells_moved 0, nets_rerouted 999), and its bench,
coverage and mutants checks on the fixed RTL and bench pass: 10 runs,
99.69% of lines and 99.03% of branches, 29 of 30 and 18 of 20 mutants, the
survivors 8, 93 and 103 as before.

DRC windows
===========

Before the fix, the drc check was run with seeds 1 to 16 on the release 1.1
layout of commit 092d765 (``signoff run signoff/cde_slice_eco1.toml --only
drc --seed N``). All 16 passed, with 25,629 to 29,062 markers in the 12 to
14 rules that stock blocks break too, and with the release run's draw they
covered 161 distinct windows. That layout is replaced by the one below.

After the release run below, the same 16 seeds were drawn on the new
layout (the clean build of 39cff3c). All passed, with 25,619 to 29,049
markers in the 12 to 14 rules that stock blocks break too, none judged, and
with the release run's draw they covered the same 161 of the 180 windows,
each window's place read from the cell outlines of its clipped copy. 19
windows were never checked.

What failed on the way
======================

- The first patched bench with the models failed run ``reset`` of both
  releases at the first cycle after reset (E-13), with the reset
  synchronizers late too. The models' reset synchronizers now keep two
  edges unless the pass says otherwise.
- The third pass of the swap sweep was first set 2.5 ns later with the 3 ns
  pulse, which then reached the next clk_cfg edge and reset both domains
  ("STATUS 0000: expected bit 1 set"). The pass uses the 1.9 ns pulse.
- ``make handoff`` of the clean run below started the flow's own stages,
  floorplan to route, on the patched netlist in the ECO's folder. The ECO's
  leakage report and picture had the paths of the flow's own rules for
  them, so make ran the ECO's recipe, but with the flow's prerequisites as
  well. The files were right, and release 1.1's first hand-off (run record
  12) had done the same. The run was stopped, the stray files were
  removed from the build folder, and the two targets have names of their
  own (``reports/eco_leakage.txt``, ``cde_slice_eco_final.png``).

Clean run
=========

A clean clone of commit 39cff3c with an empty build folder, 10 cores for
the sign-off, ``make signoff SIGNOFF_ARGS=--record`` (32 min 38 s for both
releases):

- release 1.0 rebuilt from synthesis to GDS; ``signoff/cde_slice.toml``:
  SIGNOFF PASS, 28 checks passed, faults 7 of 7; the own scripts pass;
- ``make eco-start-check``: the rebuilt 6_final.v, 6_final.def and
  6_final.spef equal ``eco/release_1.0.manifest``;
- the ECO's synthesis, stage, GDS and views; ``signoff/cde_slice_eco1.toml``:
  SIGNOFF OPEN, 28 checks passed, equiv open (the pending row, 149
  registers undecided in 770 s), faults 3 of 3; the own scripts pass on the
  ECO's layout (``make eco-equiv`` both proofs, scan flush 18 of 18 with
  chain 7 at 199 flops, four-state reset check 38 of 38 with ``ID`` ce14,
  utilization, Vt mix, scan chains, floorplan, clock tree and views).

Lines from the ECO's report::

    PASS  frozen       7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    8 of 8 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    OPEN  equiv        5 of 6 items passed, 770 s
    PASS  goals        8 of 8 items passed
    SIGNOFF OPEN cde_slice_eco1 (not signed off): 28 passed; open: equiv;
      not applicable: lock, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (092d765)
     - release 1.1 (39cff3c)
   * - setup, func, SS / TT / FF (ps)
     - 13.9 / 249.3 / 318.7
     - 13.9 / 249.2 / 318.5
     - 13.9 / 249.0 / 318.5
   * - hold, func and shift, SS / TT / FF (ps)
     - 31.8 / 18.9 / 10.6
     - 31.8 / 20.3 / 10.6
     - 31.8 / 20.3 / 10.6
   * - setup, shift, SS / TT / FF (ps)
     - 502.4 / 630.1 / 698.1
     - 362.5 / 540.5 / 636.3
     - 395.4 / 564.5 / 655.5
   * - power at TT (mW)
     - 76.44
     - 76.44
     - 76.44
   * - drop, VDD / VSS
     - 2.08% / 2.03%
     - 2.08% / 2.03%
     - 2.08% / 2.03%
   * - cell area (um2)
     - 7,655.6
     - 7,669.9
     - 7,670.1
   * - cells added, removed, moved; nets rerouted
     -
     - 427, 268, 0; 1,000
     - 431, 268, 0; 999
   * - clk_core skew over every sink at SS
     - 39.9 ps
     - 39.9 ps
     - 40.0 ps
   * - clk_cfg registers' spread at SS
     - 8.0 ps
     - 16.7 ps
     - 16.5 ps
   * - coverage, lines / branches
     - 99.69% / 99.01%
     - 99.69% / 99.03%
     - 99.69% / 99.03%
   * - mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Hand-off
========

``make handoff`` at commit 1ef6327 on that build passed in 6 min 40 s and
wrote the manifest of 13 files naming that commit. Every port group agreed
with the project's constraints within 0.001 ps, all 9,724 register clock
pins were clocked in shift mode, and the worst shift slack agreed with the
sign-off's::

    ok    shift SS setup against the sign-off: here   385.495 ps, sign-off   395.432 ps, apart  -9.937 ps (within 15.0)
    ok    shift SS hold  against the sign-off: here    32.242 ps, sign-off    31.822 ps, apart   0.420 ps (within 2.0)
    ok    shift FF setup against the sign-off: here   651.511 ps, sign-off   655.523 ps, apart  -4.012 ps (within 15.0)
    ok    shift FF hold  against the sign-off: here    10.614 ps, sign-off    10.622 ps, apart  -0.008 ps (within 2.0)
    PASS handoff_sdc
    manifest: 13 files, commit 1ef63278f1580f180f739767557c3a3de7650e53

The leakage report gives 0.6684 mW at TT and 0.8384 mW at SS for release
1.1, and 0.6684 and 0.8383 mW for release 1.0.

Release run
===========

``signoff run signoff/cde_slice_eco1.toml --release -j 10`` at commit
1ef6327 on the same build, 15 min 49 s::

    PASS  faults       8 of 8 items passed, 151 s
    PASS  record       21 of 21 items passed, 0 s
    ERROR equiv        5 of 6 items passed, 788 s
    SIGNOFF FAIL cde_slice_eco1 (not signed off): 29 passed; failed: equiv;
      not applicable: lock, antenna, rebuilt, levels

Every release bar is met but equiv, which the release bars do not let stand
open. ``make eco-picture`` drew the layout of the README from the same
build.

Not run here
============

- DRC on the 19 windows that no draw reached;
- a sweep of the second reset over the phases of the clocks at the
  acknowledge: the copy above moved it in whole clk_core cycles only;
- the metastable models in the gate-level runs: they replace the RTL's
  synchronizers in the RTL runs only.
