=====================================
15: release 2.0, the 1.25 GHz grade
=====================================

The grade is release 1.1's RTL and bench, made by applying
``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch`` to a copy, laid out afresh
with clk_core at 800 ps in release 1.0's die, pins and register-file places
(``grade.mk``). No further RTL patch was needed: ``grade/1g25`` holds none.
Its settings beside release 1.0's flow are:

- ``CDE_CORE_PERIOD_PS=800``: the constraints by mode take clk_core's period,
  the scan share and the crossing bounds from it;
- ``SYNTH_HIERARCHY=units``: each unit of the top synthesized within its own
  ports, the netlist written flat (``tools/README.rst``);
- ``SPARE_CELLS=1``: 24 clusters of 20 RVT spare cells (``flow/spares.tcl``);
- ``FIXED_OUTLINE=1``: the core of release 1.0 (186.462 x 84.780 um), in
  place of one sized from the netlist, with the grade's utilization window
  of 53 to 62%;
- ``grade/1g25/flow_settings.tcl``: the tree builder's sink slew (below).

The first layout and the clock-tree trials were made at commit 4b3b222's
scripts and before; the figures below come from the build of commit
58a3f62, whose layout is byte for byte that of 4b3b222, unless they name
another run.

Stable synthesis
================

``make grade-synth-trial`` synthesizes the grade's RTL again with ``ID``'s
revision field one higher (``4'h1`` to ``4'h2`` in ``cde_pkg.sv``), with the
grade's settings, and ``checks/synth_units.py`` compares the two flat
netlists unit by unit::

    top module and ports: cde_slice / cde_slice, identical yes
    unit            cells A  cells B  identical
    u_cfg               864      865  no  (1 only in A, 2 only in B, 683 changed), named as changed
    u_cmul             4491     4491  yes
    u_fft             12751    12751  yes
    u_ifft            12852    12852  yes
    u_td               9648     9648  yes
    ..                                  (the other 13 units and the top: yes)
    total             44691    44692
    PASS: every unit but u_cfg identical

The check fails where a unit that ``--changed`` does not name differs. The
same two RTLs synthesized flat, as releases 1.0 and 1.1 were, changed every
unit and the top (``tools/README.rst``).

The cost against the flat synthesis of releases 1.0 and 1.1, on the same
RTL, constraints and flow (spare cells and fixed outline as well),
``make grade-units-slack``:

.. list-table::
   :header-rows: 1

   * - figure
     - flat
     - units
   * - synthesized cells
     - 42,912
     - 44,691 (+4.1%)
   * - placed cells, spares and ties included
     - 47,356
     - 47,395 (+0.1%)
   * - placed cell area
     - 7,591.5 um2
     - 7,543.0 um2 (-0.6%)
   * - placed Vt mix, SLVT / LVT / RVT
     - 13.2 / 20.6 / 66.2%
     - 10.7 / 18.3 / 71.0%
   * - worst placed setup at SS (ideal clocks)
     - +33.4 ps (``u_cmul`` rounding)
     - +24.1 ps (``u_td`` edge-tap sum)

By class of stage (``flow/report_units_slack.tcl``, worst placed endpoint
of each class, ps):

.. list-table::
   :header-rows: 1

   * - class
     - flat
     - units
   * - edge-tap sum (``u_td.o_data``)
     - +43.1
     - +24.1
   * - twiddle product
     - +34.9
     - +26.2
   * - butterfly
     - +47.9
     - +27.6
   * - bin product
     - +42.5
     - +28.9
   * - edge-tap product
     - +34.3
     - +34.9
   * - twiddle sum and round
     - +38.2
     - +35.0
   * - bin sum and round
     - +33.4
     - +37.8
   * - central and edge sum (``u_sum``)
     - +41.0
     - +44.1
   * - ports
     - +89.7
     - +65.6

Synthesis by units costs 9.3 ps of placed setup slack at the worst
endpoint and up to 20 ps on a class (butterflies, the edge-tap sum), and
1,779 synthesized cells that placement mostly makes up: placement added
4,444 cells to the flat netlist and 2,704 to the units netlist, the 624
spare and tie cells in each. The units netlist placed with less SLVT and less area. The
grade's layout was built from the units netlist; the flat one was placed
for this comparison alone and was not routed.

Spare cells
===========

``flow/spares.tcl`` adds the spares after the incremental global placement,
when the units are placed and the scan chains stitched, so no spare flop
joins a chain. Each cluster sits at the middle cell of one part of its
unit's placed cells (columns by x, rows by y); legalization then places
the cells. ``checks/spares.py`` on the final DEF::

    cluster fft0 near u_fft at (9.2 29.7) um: 20 spares, 6 tie cells
    ..                                    (fft0-7, ifft0-7, td0-2, cmul0-2, sum0, oro0)
    INVx2_ASAP7_75t_R      96
    NAND2x1_ASAP7_75t_R    96
    NOR2x1_ASAP7_75t_R     96
    AO22x1_ASAP7_75t_R     72
    BUFx2_ASAP7_75t_R      72
    SDFHx1_ASAP7_75t_R     48
    spares 480 in 24 clusters, 144 tie cells; 1.00 % of 48010 placed cells

The count is 1% of release 1.0's placed cells, the figure known before the
grade's first placement; it is 0.91% of the grade's 52,765. The kit has no
2:1 multiplexer, so AO22x1 with an inverter stands for one. The check
fails on a spare that is not RVT, an input that is not tied, an output
that drives a net, or a cluster with the wrong mix.

First placement at 800 ps
=========================

``make grade-place``: 47,395 cells, utilization 54.22% at the floorplan
(window 53 to 62%), worst setup at SS +24.1 ps with ideal clocks, no
negative slack. Threshold mix at placement: SLVT 10.7%, LVT 18.3%, RVT
71.0% (9,811 flops: 8,929 RVT, 591 LVT, 291 SLVT). Worst paths by class
are those of the table above (units column). The edge-tap sum, the twiddle
product, the butterfly and the bin product lie within 5 ps of each other;
each is a carry-save tree of FAx1 cells ending on an adder (the worst,
``u_td.lower_ri[0][1][7]`` to ``u_td.o_data[56]``, is 16 cells, 11 of them
full adders, 706.5 ps of 773 ps). Release 1.0's first placement had
+46.9 ps at 888.9 ps.

Clock tree
==========

The first layout closed setup (+10.0 ps at SS) and hold (+10.2 ps at FF) in
the flow, and the first sign-off passed every check but the record (run
without ``--record``). The project's clock check failed::

    clock_tree: spread over every sink 41.6 ps > 40.0 ps (5 % of 800 ps)

The registers alone spread over 38.8 ps. The late end was ``u_td``'s held
window words behind ``u_td.u_hold_icg``, up to 343.1 ps against a mean near
310 ps, and the early end ``u_iro_ram`` at 301.5 ps. The slew at the
registers' clock pins reached 37.5 ps, so the leaf wires' spread was the
cause. Three trials from the placed database (``4_cts`` onwards):

.. list-table::
   :header-rows: 1

   * - tree builder options
     - spread over every sink
   * - kit default
     - 41.6 ps, fails
   * - ``-sink_clustering_size 16``
     - 47.1 ps, fails
   * - ``-max_sink_slew 30``
     - 29.2 ps, passes (slew at a register 24.1 ps)
   * - both, and the register files' clocks 4 ps earlier
     - 36.4 ps

Smaller clusters made longer leaf trunks and a wider spread. A limit on the
sink slew made the builder add a level of buffers at the leaves, which took
the slow edges off the long leaf wires. The grade takes ``-max_sink_slew 30``
(``grade/1g25/flow_settings.tcl``, design review G-2); releases 1.0 and 1.1
keep the default, so release 1.0 still rebuilds equal to its manifest.
The mean clock arrival at the clk_core port registers at SS fell from
318.0 ps (release 1.0) to 306.4 ps (sign-off clocks), and the mean over
every register from 325.8 to 313.9 ps (``checks/clock_tree.tcl``).

Closure
=======

The flow's timing by stage (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - grade, setup / hold
     - release 1.0, setup / hold
   * - placement (ideal clocks)
     - +24.1 / -
     - +46.9 / -
   * - clock tree and hold repair
     - +21.3 / +10.0
     - +28.0 / +10.1
   * - global route
     - +23.0 / +10.4
     - +25.4 / +11.3
   * - routed, before the return to RVT
     - +18.2 / +9.0
     - +28.8 / +10.6
   * - final
     - +10.0 / +9.0
     - +10.0 / +10.6

Global routing ended with no overflow; its congestion map's 99th
percentile is 88.9% of what the router can fill (release 1.0: 90.9%). The
detailed route and the final check report no DRC. Hold repair added 2,056
buffers (release 1.0: 2,164), repair 3,249 rebuffers. No violation class
was left to burn down after the tree fix: the worst paths stayed product
and sum stages of the four operator classes, spread over the units (of the
100 worst setup endpoints of the final layout: ``u_fft`` 31, ``u_ifft`` 29,
``u_cmul`` 20, ``u_td`` 18, ``u_sum`` 2, ``make grade-margin``).

Vt use
======

.. list-table::
   :header-rows: 1

   * - figure (``flow/cell_mix.py``)
     - grade
     - release 1.0
   * - cells, routed and final
     - 52,765
     - 48,010
   * - SLVT, routed / final
     - 10.4 / 4.1%
     - 8.2 / 3.5%
   * - LVT, routed / final
     - 19.2 / 8.6%
     - 16.5 / 7.2%
   * - RVT, routed / final
     - 70.4 / 87.3%
     - 75.3 / 89.3%
   * - flops RVT / LVT / SLVT, final
     - 9,259 / 362 / 190
     -
   * - leakage at TT, routed / final
     - 0.7064 / 0.6764 mW
     - 0.6878 / 0.6684 mW
   * - leakage at SS, routed / final
     - 1.0864 / 0.8928 mW
     - 0.9654 / 0.8383 mW

The return to RVT (``flow/vt_recover.tcl``) swapped 8,952 cells back to RVT
and kept 1,558 where setup would have fallen below 10 ps or hold below its
start of 9.0 ps: of 5,477
SLVT cells 3,335 went back, of 9,840 LVT cells 5,617. Setup went from
+18.2 to +10.0 ps (the floor), hold stayed at +9.0 ps. The grade ends with
0.6 points more SLVT than release 1.0 and leaks 1.2% more at TT; the
register files' 0.645 mW is most of the leakage at TT.

Sign-off
========

The sign-off of ``signoff/cde_slice_1g25.toml`` (``make grade-signoff``)
passes 31 checks on the final layout. By mode and corner, in ps, beside
release 1.0's (clean run below, ``build/signoff/*/report.json``):

.. list-table::
   :header-rows: 1

   * - item
     - grade (800 ps)
     - release 1.0 (888.9 ps)
   * - setup/func/SS, register to register
     - +13.6 (``u_td.o_data[64]`` to ``u_sum.sum[1][0][18]``)
     - +13.9
   * - output_setup/func/SS (``out_*``)
     - +77.3
     - +122.9
   * - setup/func/TT, output_setup/func/TT
     - +233.6, +182.7
     - +262.5, +249.3
   * - setup/func/FF, output_setup/func/FF
     - +281.0, +238.9
     - +367.8, +318.7
   * - hold/func/SS, TT, FF
     - +29.0, +18.2, +8.0
     - +31.8, +18.9, +10.6
   * - setup/shift/SS, TT, FF
     - +318.0, +479.5, +568.5
     - +502.4, +630.1, +698.1
   * - hold/shift/FF
     - +8.0
     - +10.6
   * - clk_core port registers from the mean, SS
     - 8.9
     - 30.8
   * - worst clock slew at a register pin, TT
     - 17.0
     - 26.1

The worst hold at FF is a scan input held in functional mode
(``u_in.next_beat[2]`` to ``u_fft.u_bfly1.diff02_re[9]/SI``), the worst
shift setup the crossing into ``u_ctrl``'s tap page.

::

    PASS  frozen       4 of 4 items passed        (ports, pins, pin_order, outline: 0 changes)
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed        (9763 of 9763 registers)
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed        (88.1 mW on test=workload, func, TT)
    PASS  ir           2 of 2 items passed        (VDD 2.3433 %, VSS 2.2824 %, at most 3)
    PASS  drc          3 of 3 items passed        (36 of 180 windows)
    PASS  mutants      2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS cde_slice_1g25: 31 passed; not applicable: antenna, rebuilt, levels

Power on the workload at TT: 88.10 mW (register files 44.89, clock 7.89,
sequential 19.77, combinational 15.54 mW) against 76.44 mW (40.53, 5.13,
17.74, 13.03 mW). The frozen check's own figures (35,944 cells added,
31,189 removed against release 1.0) show a new placement; only the
boundary is kept.

The project's own scripts on the final layout (``make grade-own-checks``):
equivalence with the RTL, scan flush (chains 0 and 1 1,367 flops, 2 to 6
1,366, chain 7 199; 9,564 clk_core and 199 clk_cfg flops, all of the
netlist's registers; the 48 spare flops lie on no chain), the four-state
reset check (38 of 38), utilization (54.22%, window 53 to 62%), Vt mix,
scan chains, floorplan, clock tree (29.2 ps, limit 40.0 ps), views and
spares all pass. ``make grade-handoff`` then passes both view checks:
the hand-off SDCs agree with the project's constraints within 0.001 ps in
every group, and shift setup lies 7.5 ps (SS) and 2.9 ps (FF) from the
sign-off's, within 15 ps.

Clean run
=========

On a clean clone of commit 0f4760c with an empty build folder:

- ``make signoff SIGNOFF_ARGS=--record`` (63 min 33 s at 8 sign-off
  threads): release 1.0 SIGNOFF PASS (28 passed), the ECO SIGNOFF OPEN
  (28 passed, equiv open as a fault of the tool: 149 of 9,719 registers
  undecided in 959 s, tried again with signoff 1.6d), the grade SIGNOFF
  PASS (29 passed; record is not applicable where ``--record`` writes it),
  and every own script passes on the three layouts. ``runs/signoff.csv``
  came out equal to the committed one. The grade's ``6_final.def``,
  ``.v`` and ``.spef`` are byte for byte those of the working build, and
  release 1.0's equal its manifest;
- ``make handoff`` (6 min 55 s): the grade's hand-off with a manifest of
  13 files naming commit 0f4760c, leakage at TT 0.7064 mW before and
  0.6764 mW after the return to RVT (SS 1.0864 and 0.8928 mW); ``make
  handoff-eco`` (6 min 40 s) and ``make handoff-release`` (7 min 26 s)
  pass as well;
- ``make eco-start-check``: 3 files equal release 1.0's manifest.

Release runs, in the same build:

- ``signoff run signoff/cde_slice_1g25.toml --release -j 8`` at commit
  0f4760c failed the faults check on one fault (10 of 11): the copy of a
  build of over 3 GB lacked the equivalence proof's stage files, which the
  fault's ``needs`` named only by their folder, so ``make grade-equiv``
  ran out of time without them on the clean copy ("no answer (exit 2)").
  Commit f53276b names the stage files one by one for the grade's fault
  and release 1.0's same fault;
- on f53276b: ``signoff run signoff/cde_slice_1g25.toml --release -j 8``
  (12 min 26 s): faults 11 of 11, record 21 of 21, SIGNOFF PASS
  cde_slice_1g25 (30 passed; not applicable: lock, antenna, rebuilt,
  levels; lock has no lock folder in a clean clone);
- on f53276b: ``signoff run signoff/cde_slice.toml --release -j 8``
  (12 min 18 s): SIGNOFF PASS cde_slice (29 passed), so release 1.0's
  release run still passes with the changed fault.

CI
==

``.ci/run`` on a clean clone of commit 58a3f62 with an empty HOME: 18
passed, 0 failed, in 17 min 33 s, with the grade's sign-off running beside
it. The grade's steps are ``test-signoff-grade`` (lock and design),
``grade-ci-place``, ``grade-check-floorplan``, ``grade-equiv`` and
``grade-early``.

Metastable synchronizers at 800 ps
==================================

``make test-meta-grade`` runs release 1.1's bench with the metastable
synchronizer models at clk_core 0.800 ns and clk_cfg drifting, as ``make
test-meta`` does at 888.9 ps: ``eco`` 30 of 30 (2,695 late edges) and
``eco-reset`` 30 of 30 (3,331 late edges), 4 min 48 s. It is not in CI.

Review
======

The review of the grade's budgets (design review, 1.25 GHz grade review)
gave nine findings, G-1 to G-9, one of severity B (G-2, the clock spread,
above). Each has its run or test, and each passes on the final layout.
