=================================================================
14: release 1.1 with a drifting clk_cfg, and checks of its layout
=================================================================

The metastable runs of run record 13 kept the bench's clocks: clk_core at
888 ps and clk_cfg at 5 ns from 1.3 ns. Their edges then meet at a fixed
set of phases, 8 ps apart, in the same order on every seed, and only the
synchronizers' draws move the moment at which a request crosses. This run
lets release 1.1's bench run clk_cfg slightly fast and at another phase, so
that its edges slide over clk_core's during a run. It also records the
sign-off's equiv check run again and more draws of the drc check on the
layout of run record 13, which is unchanged.

A drifting clk_cfg
==================

The patched bench (``eco/eco1/tb.patch``) takes ``+cfg_period_ns`` and
``+cfg_phase_ns``. The period is rounded to a whole picosecond half period
and must lie between 4.975 and 5.000 ns, since the interface's bounds in
clk_core edges hold for clk_cfg at 200 MHz or faster. Every bound of the
bench is reckoned in the period that runs. The bench prints the clocks
that it runs (``CLOCKS`` line). Without the plusargs it runs as before, so
the sign-off's own runs are unchanged.

``tests/meta/run.sh`` gives release 1.1's bench, in ``eco`` and
``eco-reset``, a clk_cfg half period 0 to 12 ps short of 2.5 ns and a first
edge 0 to 5 ns late, both fixed by the seed. A clk_cfg edge then moves by
0 to 24 ps against clk_core's each cycle. The three seeds of ``make
test-meta``:

.. list-table::
   :header-rows: 1

   * - seed
     - clk_cfg period
     - first edge
     - drift a clk_cfg cycle
   * - 7
     - 4.980 ns
     - 3.659 ns
     - 20 ps
   * - 8
     - 4.992 ns
     - 4.896 ns
     - 8 ps
   * - 9
     - 4.978 ns
     - 1.133 ns
     - 22 ps

A run fails where its log lacks the ``CLOCKS`` line of the clocks it was
given. A copy of the bench that ignores ``+cfg_period_ns`` failed all 10
runs of seed 7 with "the bench did not run clk_cfg as given", and the bench
stops with "cfg_period_ns 5.100 outside 4.975 to 5.000 ns" on a slow clock.

Results
-------

- ``eco`` and ``eco-reset`` on seeds 1 to 24 (480 runs): all pass, with
  20,920 and 26,096 late edges. The race of E-10, a restore ended on the
  acknowledge given before a second reset, was met in 24 of the 144 runs of
  ``restore``, ``restore_meet`` and ``restore_flow``, at phases that the
  drift sets, and every such run passed.
- ``make test-meta`` on seeds 7 to 9 (3 min 50 s): release 21 of 21, eco
  30 of 30, eco-reset 30 of 30; the race was met in 4 of the 18 restore
  runs.
- ``signoff run signoff/cde_slice_eco1.toml --only
  lock,design,bench,coverage,mutants,gatesim`` on the patched bench, 6 min
  17 s::

      PASS  bench        14 of 14 items passed, 159 s
      PASS  coverage     3 of 3 items passed, 160 s
      PASS  gatesim      20 of 20 items passed, 312 s
      PASS  mutants      2 of 2 items passed, 375 s

  coverage 99.694% of lines and 99.029% of branches, mutants 29 of 30 and
  18 of 20, as in run record 13; the check reads clk_cfg at 5.0 ns in its
  runs.

No new finding came from these runs.

The sign-off's equiv check again
================================

``signoff run signoff/cde_slice_eco1.toml --only equiv`` with signoff 1.6d
on the build of run record 13::

    OPEN  equiv        5 of 6 items passed, 661 s
      error registers: 149 of 9719 registers' next states are undecided:
      u_fft.u_twiddle1.g_lane[2].u_mul.product_ir[10], ...

The same 149 product registers as before. The pending row stays.

DRC draws
=========

``signoff run signoff/cde_slice_eco1.toml --only drc --seed N`` for N from
17 to 80 on the same layout: each passes (3 of 3 items, 286 to 434 s). By
the centres of the clipped windows, the release run's draw and seeds 1 to
16 covered 161 of the die's 180 windows, seeds up to 40 brought 174, up to
64 178, and up to 80 all 180. DRC has now been run on every window of the
ECO's layout.

Clean run
=========

On a clean clone of commit 6cc1824 with an empty build folder:

- ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` (40 min 54 s,
  beside the drc draws): release 1.0 SIGNOFF PASS (28 passed, faults 7 of
  7), the ECO SIGNOFF OPEN (28 passed, equiv open, 149 undecided in
  1103 s, faults 3 of 3), own scripts pass on both layouts, and
  ``runs/signoff.csv`` came out equal to the committed one. The ECO's
  ``eco_final.v``, ``.def`` and ``.spef`` are byte for byte those of run
  record 13's clean build;
- ``make handoff`` (6 min 11 s): pass, manifest of 13 files naming commit
  6cc1824; shift setup at SS 385.5 ps against the sign-off's 395.4 ps
  (-9.9 ps, within 15 ps), hold 0.4 ps apart;
- the rebuilt release 1.0 database equals release 1.0's manifest
  (``checks/release_start.py``: 3 files equal the release).

Then ``signoff run signoff/cde_slice_eco1.toml --release -j 10`` on the
same build (15 min 29 s)::

    PASS  faults       8 of 8 items passed, 120 s
    PASS  record       21 of 21 items passed, 0 s
    ERROR equiv        5 of 6 items passed, 799 s
    SIGNOFF FAIL cde_slice_eco1 (not signed off): 29 passed; failed: equiv;
      not applicable: lock, antenna, rebuilt, levels

as in run record 13: every release bar is met but equiv.

CI (``.ci/run`` on a clean clone with an empty HOME) at commit a6f162e,
which changed documents only after 6cc1824: 13 passed, 0 failed, 11 min
28 s, with ``make test-meta`` and its drifting clk_cfg.

Not run here
============

- release 1.0's locked bench with a drifting clk_cfg: it has no such
  setting;
- a drifting clk_core: the core runs at its period of 888 ps throughout;
- the metastable models and the drift in the gate-level runs.
