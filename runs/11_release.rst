=========================================
11: release run and the hand-off checks
=========================================

Release trial
=============

``signoff run signoff/cde_slice.toml --release -j 10`` on the working
build, with the faults of commit 38caf0e. Every check but ``faults``
passed, the record's 21 figures among them. The two faults on the views
failed as faults. A fault's command must first pass on a clean copy, and
their command read a folder of damaged views that only the fault's build
makes, so it failed there. The report lines of that trial were not kept.

The build now damages the views in place (``tests/faults/views_damage.py``
writes the damaged set, which is copied over ``build/cde_slice/views``), so
the command reads the same folder in both copies (commit abe889b).

Hand-off views
==============

``checks/views.py`` holds the Liberty models at SS and FF and the LEF to
the final netlist, the die and the pin plan. On its first run it found two
faults in the views of that time:

- ``scan_en`` had no arc in either model. The models had been written
  under the functional constraints, which hold ``scan_en`` at 0 by case
  analysis, so the timer removed the port's arcs.
- The SS model gave clk_core a minimum period of 894.5 ps, over the
  888.9 ps clock. Its worst register-to-register path (a twiddle product
  of ``u_ifft``) read 15.7 ps slower in the layout's timer under that case
  analysis than with ``scan_en`` free; the sign-off's timer, with the same
  case analysis, gives that path +13.9 ps.

The models are now written with ``scan_en`` free (``flow/views.tcl``,
one session a corner). They carry its arcs, every other arc moved by
0.008 ps or less, and the SS minimum period is 878.9 ps. The check then
passed, and it fails on a LEF with ``in_data[5]`` moved to the north edge
and on a SS model with the setup arc of ``cfg_wdata[3]`` deleted (faults
``views_pin_on_north_edge`` and ``views_arc_deleted``).

Boundary arcs from those models (``build/cde_slice/reports/boundary_arcs.rst``)
are in the integration notes.

Stand-alone SDCs
================

``flow/handoff_sdc.tcl`` writes one SDC per mode and corner with every
port delay as a number: the budget of the project's constraints, shifted
by the mean clock arrival at that port group's registers at that corner.
``checks/handoff_sdc.tcl`` reads the hand-off netlist, SPEF and each SDC,
and the same netlist and SPEF under the project's constraints, in one
session a case, and compares the worst setup and hold slack per port
group and over the whole design:

.. list-table:: worst slack over the whole design, project constraints against the hand-off SDC (ps)
   :header-rows: 1

   * - mode and corner
     - setup, project
     - setup, hand-off
     - hold, project
     - hold, hand-off
   * - func SS
     - 10.029
     - 10.029
     - 32.222
     - 32.222
   * - func FF
     - 316.823
     - 316.823
     - 10.608
     - 10.608
   * - shift SS
     - 659.458
     - 659.458
     - 41.853
     - 41.853
   * - shift FF
     - 782.821
     - 782.821
     - 13.805
     - 13.805

Every port group (``in_*``, ``out_*``, config in and out, scan in and
out, ``rst_n``) and the register-to-register paths agree within 0.001 ps in
each case. The slack is the flow's extraction, read by OpenROAD, so the
functional setup at SS reads 10.0 ps here against the sign-off's 13.9 ps.
In shift mode both sessions leave 9,245 of the 9,716 register clock pins
without a clock. Those registers sit behind clock gates whose test enable
is held at 1, and OpenSTA passes no edge through such a gate with the
kit's Liberty. The sign-off times them (setup +502.4 ps, hold +10.6 ps).

With the input budget of ``in_data`` moved by 50 ps in the SS functional
SDC, the check reports the groups 50.000 ps apart and fails (fault
``handoff_sdc_input_budget``).

Leakage
=======

``make leakage`` reads the routed layout before the return to RVT
(``5_route.def``) and after it (``6_final.def``) with the flow's
extraction, and reports leakage at TT and SS:

.. list-table:: leakage (mW)
   :header-rows: 1

   * - layout
     - TT, all
     - TT, standard cells
     - SS, all
     - SS, standard cells
   * - before the return to RVT (``5_route``)
     - 0.6878
     - 0.0433
     - 0.9654
     - 0.3209
   * - after the return to RVT (``6_final``)
     - 0.6684
     - 0.0239
     - 0.8383
     - 0.1938

The register files' leakage (0.6445 mW at TT) comes from their typical
views and does not change with the return to RVT.

Release
=======

On a clean checkout of commit 6ed6760, with an empty build folder, the
three runs of the release followed one another:

- ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10``: synthesis to
  GDS, the views, the whole sign-off (11 min 20 s) and ``make
  own-checks``, 21 min 45 s in all, exit 0;
- ``signoff run signoff/cde_slice.toml --release -j 10``, 15 min 41 s,
  exit 0;
- ``make handoff``, 8 min 30 s, exit 0, manifest of 13 files naming commit
  6ed6760.

.. code-block:: text

   PASS  faults       7 of 7 items passed, 91 s
           note: 8 faults are planted only at a release
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cde_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       15 of 15 items passed, 194 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cde_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The same three runs had passed before on commit ed26069, with 13 faults at
the release (13 of 13, 162 s). Two faults were then added for the two
bad-input tests of run record 10 that still had none: the clock check on
the placed layout from before the tree ("no tree was built") and the
floorplan check on the final DEF with one M7 wire moved to M8 ("signal
nets are routed above M7"). The layout code did not change between the two
commits. The release build's DEF, netlists, SPEF, Liberty models and SDCs
equal those of the ed26069 build byte for byte, and its GDS differs only in
the dates of 204 library and structure records.

The recorded ``runs/signoff.csv`` equals the committed one line for line,
and ``make picture`` on the release build draws the three pictures of
``doc/img/`` byte for byte. The figures are those of the layout signed off
in run record 09. ``lock`` has nothing to compare in a clean checkout,
which holds only the project's copy of the locked limits. The same copy
passes the lock check where the locked limits are at hand.

The own checks after the whole run (``make own-checks``), on the final
layout:

.. code-block:: text

   equiv: PASS: .../cde_slice/6_final.v equals the RTL
   18 passed, 0 failed                                     (scan flush)
   38 passed, 0 failed                                     (four-state reset check)
   utilization 52.93 % (window 52.0 to 54.0 %)             PASS utilization
   RVT 42876 89.31 %, LVT 3474 7.24 %, SLVT 1660 3.46 %    PASS vt_mix
   clk_core chains: 1360 to 1360 flops, spread 0.00 %      PASS scan_chains
   pins: 131 south, 63 west, 0 north, 0 east               PASS floorplan
   clk_core: insertion 315.4 to 355.3 ps, skew 39.9 ps over every sink (limit 44.4 ps)
   clk_cfg: insertion 148.1 to 197.3 ps, skew 49.2 ps over every sink (limit 250.0 ps)
                                                           PASS clock_tree
   failed items: 0                                         PASS views

.. list-table:: sign-off slack of the release run (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +13.9
     - +262.5
     - +367.8
     - +31.8
     - +18.9
     - +10.6
   * - shift
     - +502.4
     - +630.1
     - +698.1
     - +31.8
     - +18.9
     - +10.6

Other DRC windows
=================

The drc check judges 36 of the die's 180 windows of 10 um, drawn by a
seed. It was run again on the release layout with seeds 1 to 26, each in
its own folder (``signoff run signoff/cde_slice.toml --only drc --seed N``):
seeds 1 to 19 on the ed26069 build and 20 to 26 on the 6ed6760 build,
whose DEF and GDS shapes are the same. Every draw passed, with 25,994 to
29,018 markers in the 12 to 14 rules that stock blocks break too, none
judged.

Each window's place was read from the cell outlines of its clipped copy.
The 27 draws (the release run's and 26 more) covered 168 distinct windows.
The first 20 draws had covered 166 and the last 7 added only 2, so the draw
does not seem to reach the last 12 windows, and those 12 were never checked.

Not run here: any analysis listed under Not analysed in the README.
