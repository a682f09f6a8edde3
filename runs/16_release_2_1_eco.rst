==========================================
16: release 2.1, ERR_SAT in metal on 2.0
==========================================

Release 2.1 adds ``STATUS`` bit 8, ``ERR_SAT``, cleared by ``ERR_CLEAR``
bit 8, and ``ID`` revision 2 to the 1.25 GHz grade, as a change in metal on
release 2.0's final layout with its spare cells (specification, Output
saturation flag). ``eco2.mk`` makes it: release 1.1's patches and
``eco/eco2/rtl.patch`` and ``tb.patch`` applied to a copy, the copy
synthesized by units, and the change of ``eco/eco2/change.txt`` drawn on
release 2.0's database (``flow/eco2``). Figures come from the working build
of the commit that adds this record unless they name another run.

The start
=========

``make eco2-start-check``: release 2.0's final database as make rebuilds it
equals ``eco/release_2.0.manifest`` (3 files: ``6_final.v``, ``.def``,
``.spef``). The manifest was written from this machine's build of commit
7259fe7, whose layout inputs are 0f4760c's; release 1.0 rebuilt on the same
machine equals its own manifest of session-independent checksums (``make
eco-start-check``: 3 of 3), which shows the flow repeats across machines.

Synthesis by units
==================

The patched RTL synthesized with the grade's settings and the port times
that release 2.0's synthesis wrote (``SYNTH_BORDERS``)::

    u_cfg      864  870  no, named as changed
    u_ctrl     240  243  no, named as changed
    u_oro     1124 1133  no, named as changed
    u_sum      741  743  no, named as changed
    (every other unit, the register files and the top: yes)
    total    44691 44711
    PASS: every unit but u_cfg, u_ctrl, u_oro, u_sum identical

Without the borders ``u_iro`` came out with two buffers for one inverter,
since the port times that a changed unit gives its neighbours moved. The
first comparison also failed on the top's unnamed nets and tie cells, whose
numbers move when a unit gains a net; ``checks/synth_units.py --lef`` now
names them by their drivers and loads. It still fails where it should: with
``u_cfg`` left out of ``--changed`` ("FAIL: every unit but u_ctrl, u_oro,
u_sum expected identical"), and with one ``AND2`` of ``u_fft`` turned into
an ``OR2`` ("changed: u_fft._14582_ AND2x2_ASAP7_75t_R -> OR2x2_ASAP7_75t_R").

Taps and the change
===================

``flow/eco2/taps.py`` simulates release 2.0's netlist on 4,096 random
patterns and lists the nets that hold each signal that the change reads
(``reports/taps.txt``): lanes 1 and 2's over- and under-range nets, lanes 0
and 3's kept-and-over nets and the halves of their kept-and-under, the
read-take, clear-write, clear-core and clear-done nets of ``u_cfg``, the
complements of the address bits, ``~rst & cfg_wdata[8]`` (the next state of
``coef_word[8]``) and the resets' branches. ``STATUS``'s and ``ID``'s
decodes and the read start of ``u_oro`` have no net, and are built from
spares. The change (``eco/eco2/change.txt``) is 64 gates and 7 registers
and 7 moved flop pins; each rewrite of an existing register's next state is
exact in Boolean terms, not only on reachable states.

``flow/eco2/check.py``, a screen before layout: release 2.0's netlist with
the change applied against the patched synthesis, every register of the
four units on 4,096 patterns::

    registers compared 872 in u_sum, u_oro, u_ctrl, u_cfg, outputs 82, patterns 4096;
      not compared (loaded from a register file) 64
    PASS: every next state and output agrees

It fails on a change with one wrong pin (``s_n1`` reading lane 3's over-range
net where lane 0's belongs): "u_sum.block_sat: next state differs on 4 of
4096 patterns", "u_oro.pend_sat: ... on 1", "FAIL: 2 differ".

Attempts
========

Each attempt ran ``make eco2-layout`` (assignment, rewiring, routing,
extraction, timing at SS and FF in both modes) and the sign-off's
``frozen`` check where layers were the question.

1. Gates placed by the nearest free spare alone, every touched net routed
   anew: router and antenna clean, but setup at SS -42.0 ps on the path
   add_word, kept window, lane 3's over-range net, five spare gates, two
   AO22 and ``pend_sat`` in cluster td0, 50 um from the OR tree, whose
   clock came 40 ps before the launch. The sign-off's frozen check also
   showed metal 1 to 4 changed everywhere and, with the detailed router on
   the flow's layers, new wires on metal 5 to 7 (layers taken as changed).
2. The late path's gates pinned to clusters (``at=``) by u_sum, lane 3's
   pair at the OR tree's last gate: setup at SS +8.5 ps (release 2.0
   +10.0 ps, an existing ``u_fft`` path), hold at FF +9.1 ps. The review's
   findings M-1 (a spare on the ``cfg_wdata[8]`` port net: the sign-off's
   ``port_buffers`` failed), M-4 (clock leaves of clock gates) and M-5
   (``out_valid``'s port margin) then changed the taps.
3. Layers. The detailed router with a top layer of metal 4 for the design
   routes anew every net with a wire above it (4,121 nets, 10,148
   violations at the first pass, stopped), with or without dont_touch on
   the other nets. The global route of the touched nets on metal 2 to 4
   alone gave guides on metal 1 to 4 only, and the detailed router still
   laid new wires on metal 5 to 7. ``set_net_routing -layers M2-M4`` on the
   touched nets, nets that only gain a pin keeping their wires, and no
   spare in cluster oro0 (beside ``u_oro_ram``'s pins, where the router
   pushed 30 neighbours up): the change's own wires stay on metal 1 to 4,
   and the router moved three neighbouring nets (``_0914_``, ``net190``,
   ``net4350``) and one touched net (``u_oro._0525_``) onto metal 5 to 7 at
   five places. The change so needs metal 1 to 7 and vias 1 to 6;
   ``[frozen]`` holds vias 7 and 8 and metals 8 and 9.

The drawn change
================

``reports/assign.txt`` and ``reports/compare.txt``:

- spares used 71 of 480, 409 left: AO22 14, INV 10, NAND2 17, NOR2 23,
  SDFH 7, BUF 0; by cluster sum0 14, fft7 13, fft5 9, td2 8, cmul0 7,
  ifft2 5, fft6 4, td0 4, ifft4 3, cmul1 2, fft2 1, td1 1;
- registers: ``u_sum.block_sat`` spare_sum0_18, ``u_oro.pend_sat``
  spare_sum0_19, ``u_oro.read_sat`` spare_td2_18, ``u_ctrl.core_err[2]``
  spare_td0_19, the synchronizer spare_cmul0_18 and spare_cmul0_19,
  ``u_cfg.err_clr_mask[2]`` spare_cmul1_18; each on the nearest leaf that
  clocks registers alone, 7.4 to 17.5 um away;
- cells added, removed, moved, resized: 0; nets 57,091 to 57,162 (71 new);
  start nets with other pins 96, start nets whose wiring changed 102;
- router violations 0, antenna violations 0;
- the flow's timing (``reports/timing_after.txt``), before and after:

  ======================  ===============  ===============
  mode, corner, check     release 2.0      release 2.1
  ======================  ===============  ===============
  func SS setup           +10.0 ps         +5.8 ps
  func SS hold            +29.2 ps         +28.8 ps
  func FF setup           +213.7 ps        +213.7 ps
  func FF hold            +9.0 ps          +9.0 ps
  shift SS setup          +309.8 ps        +309.8 ps
  shift FF hold           +9.0 ps          +9.0 ps
  ======================  ===============  ===============

  The worst setup path at SS is now the change's: ``u_sum.add_word[1]``,
  the kept window, lane 0's over-range net, the OR tree (sum0, ifft2,
  sum0), ``s_bo`` and ``o_pd`` into ``pend_sat`` (spare_sum0_19), whose
  clock arrives 290.6 ps against the launch's 328.5 ps.

Equivalence
===========

``make eco2-equiv``: eqcheck proves the patched synthesis equal to the
patched RTL, and the layout's netlist equal to the patched synthesis
register by register ("EQUIVALENT (exit 0) ... mode strict, register by
register").

Sign-off
========

``signoff run signoff/cde_slice_1g25_eco2.toml -j 6 --record`` in the
working build (layout as drawn at ec34e9a, 37 min beside other runs):
SIGNOFF PASS, 30 checks passed; antenna, rebuilt, levels and record not
applicable (the record's figures were written to ``runs/signoff.csv``).
Excerpts::

    PASS  frozen       9 of 9 items passed   base_layers, ports, pins, pin_order,
                                             outline, V7, M8, V8, M9: 0 changes;
                                             cells added 0, removed 0, resized 0,
                                             moved 0, nets rerouted 173
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed setup/func/SS 0.013123 ns (u_td to u_sum),
                                             output_setup/func/SS 0.076939 ns,
                                             hold/func/FF 0.008 ns
    PASS  clocks       16 of 16 items passed port_skew/func/SS/clk_cfg 0.010541 ns at
                                             spare_cmul1_18/CLK (at most 0.25)
    PASS  power        88.12 mW on the workload at TT (release 2.0 88.10 mW)
    PASS  ir           drop 2.3434 % VDD, 2.2834 % VSS (at most 3)
    PASS  drc          3 of 3 items, 28969 stock markers, 36 of 180 windows
    PASS  bench        15 of 15 items;  coverage 3 of 3;  mutants 2 of 2
    SIGNOFF PASS cde_slice_1g25_eco2: 30 passed

The sign-off's worst setup at SS is an existing path (+13.1 ps, release 2.0
+13.6 ps), so on its extraction the change's path into ``pend_sat`` has more
than that; on the flow's extraction it is the worst, +5.8 ps.

Own checks
==========

``make eco2-own-checks`` on the same build: eqcheck, the patched synthesis
equal to the patched RTL and the layout's netlist equal to the synthesis
register by register; ``checks/synth_units.py`` (every unit but the four
identical); the scan flush with the change's flops named (``SCAN_USED``);
the four-state reset check on the patched RTL and the ECO's netlist (``ID``
word 0xCE24 read); utilization; Vt mix (87.33 / 8.57 / 4.10%, no cell
changed); scan chains and floorplan with ``--used`` (7 flops off the
chains by the change, chains 1,366 to 1,367 and 199); the clock tree
(clk_core 307.0 to 336.3 ps, spread 29.3 ps against 40.0 ps; clk_cfg
registers 218.0 to 231.6 ps); the views; the hand-off SDCs against the
project's constraints; spares with ``--used`` (71 used, 409 left).

The new checks seen to fail: ``checks/spares.py --used`` on release 2.0's
DEF ("spare_td2_8, used as c_in, drives nothing"; the resolution of that
day), ``checks/scan_chains.py`` before ``--used`` ("7 flops are on no
chain"), ``checks/synth_units.py`` and ``flow/eco2/check.py`` as above, and
the configuration's seven planted faults (``eco2_*``).

DRC windows
===========

Release 2.0's layout: ``signoff run signoff/cde_slice_1g25.toml --only drc
--seed N`` for N = 1 to 36 and the draw without a seed, each passing (3 of
3 items, 25,865 to 29,191 stock markers), covered 175 of the 180 windows
(``tools/drc_windows.py``). The five never drawn, x10y1, x10y6, x10y7,
x15y1 and x15y2, lie over register files; the last 20 draws added 5
windows. The same seeds draw the same windows on both layouts (112 after seed 4 on
each). The drc check picks its 36 windows by the seed and not evenly: over
release 2.0's 37 draws, windows were drawn 0 to 20 times, and those over
the register files least. Which windows a seed draws shows in the clipped
copies (``drc/window*.gds``) that the check writes before its deck runs:
a draw of ``--seed N`` was started on release 2.1's layout, stopped once
its 36 copies were written (about 2.5 minutes), and the copies placed by
``tools/drc_windows.py``'s reader, for seeds 40 to 156. Of these, seeds 66
(x10y1, x10y7), 69 (x10y6, x15y2) and 134 (x15y1) draw release 2.0's five
windows left. Release 2.1's further seeds were chosen from release 2.0's
draws and the stopped ones to cover its windows left, fewest draws first.
Every draw below ran in full and passed (3 of 3 items).

Release 2.0, ``signoff run signoff/cde_slice_1g25.toml --only drc --seed
N`` (folders ``build/signoff_drc_grade_N``):

The draw without a seed and seeds 1 to 36, all passing with 25,865 to 29,191 stock markers, covered
175 windows, as above. Then:

========  =======  =============  ===========  =======
draw      verdict  stock markers  new windows  covered
========  =======  =============  ===========  =======
seed 66   pass     28,044         2            177
seed 69   pass     28,226         2            179
seed 134  pass     26,504         1            180
========  =======  =============  ===========  =======

``tools/drc_windows.py`` on the 40 folders: covered 180 of 180 windows (20 x 9)
in 40 draws; never drawn: none.

Release 2.1, ``signoff run signoff/cde_slice_1g25_eco2.toml --only drc
--seed N`` (folders ``build/signoff_drc_eco2_N``; the sign-off's own draw
first):

==========  =======  =============  ===========  =======
draw        verdict  stock markers  new windows  covered
==========  =======  =============  ===========  =======
sign-off's  pass     28,969         36           36
seed 1      pass     28,268         27           63
seed 2      pass     28,991         21           84
seed 3      pass     27,648         18           102
seed 4      pass     28,376         10           112
seed 5      pass     28,069         11           123
seed 6      pass     25,912         13           136
seed 66     pass     28,045         8            144
seed 69     pass     28,226         6            150
seed 113    pass     25,830         8            158
seed 134    pass     26,505         3            161
seed 102    pass     27,811         4            165
seed 73     pass     29,205         4            169
seed 35     pass     27,868         3            172
seed 29     pass     27,719         3            175
seed 28     pass     27,669         2            177
seed 62     pass     27,428         2            179
seed 17     pass     26,123         1            180
==========  =======  =============  ===========  =======

``tools/drc_windows.py`` on the 18 folders: covered 180 of 180 windows (20 x
9) in 18 draws; never drawn: none.

Hand-off
========

``make handoff-eco2`` on the working build: views, their checks and the
hand-off SDCs' check pass (shift FF setup within 2.9 ps of the sign-off's,
hold within 1.5 ps), and ``build/cde_slice_1g25_eco2/handoff`` holds 16
files with their ``MANIFEST``: the 13 of release 2.0's hand-off and the
change's lists (``change_resolved.txt``, ``changed_cells.txt``,
``compare.txt``). The manifest names commit 80f8375 with uncommitted
changes (documents).

``make handoff-eco2`` on the clean clone of f913e9b after its ``make
signoff``: 16 files, views and hand-off SDC checks passing; its
``MANIFEST`` is committed as ``runs/16_handoff_release_2_1.manifest``. It
equals the working build's but for the GDS's checksum (record dates).

The clean run
=============

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` on a clean clone of
f913e9b with an empty build folder, beside CI runs and DRC draws on the
same machine: 188 min 31 s wall, 865 min of CPU, exit status 0.

- Release 1.0: rebuilt to GDS, SIGNOFF PASS on ``signoff/cde_slice.toml``
  (28 passed, faults 7 of 7); its own scripts pass.
- Release 1.1: ``make eco-start-check`` finds release 1.0's three files
  equal to ``eco/release_1.0.manifest``; SIGNOFF OPEN on
  ``signoff/cde_slice_eco1.toml`` as before (28 passed; equiv leaves 149 of
  9,719 registers undecided in 1,058 s, the pending row that starts with
  'tool:', tried again here with signoff 1.6d); the project's two-step
  equivalence and the other own scripts pass.
- Release 2.0: rebuilt to GDS, SIGNOFF PASS on
  ``signoff/cde_slice_1g25.toml`` (29 passed, faults 5 of 5); its own
  scripts and the spare-cell check pass.
- Release 2.1: ``make eco2-start-check`` finds the rebuilt release 2.0's
  ``6_final.v``, ``.def`` and ``.spef`` equal to ``eco/release_2.0.manifest``;
  the change drawn again; SIGNOFF PASS on
  ``signoff/cde_slice_1g25_eco2.toml`` (29 passed; lock is not applicable
  in a clean clone); ``make eco2-own-checks`` passes (both equivalence
  steps, every unit but u_cfg, u_ctrl, u_oro and u_sum identical, 8 chains
  flushed over 9,763 flops, the four-state check, Vt mix, utilization,
  floorplan, scan chains, clock tree, views, hand-off SDCs, spares).
- ``runs/signoff.csv`` as recorded by the four runs is byte for byte the
  committed file.

``make handoff`` on the same clone then built release 2.0's hand-off (13
files, commit f913e9b): its ``cde_slice.v`` and ``cde_slice_FF.spef`` have
the SHA-256 and size of ``6_final.v`` and ``6_final.spef`` in
``eco/release_2.0.manifest``, as that file says. Its hand-off SDC check
passes (shift FF setup within 2.9 ps of the sign-off's, hold within 1.5
ps).

The release run
===============

``signoff run signoff/cde_slice_1g25_eco2.toml -j 8 --release --out
build/signoff_release_eco2`` on the working build (the layout as drawn at
ec34e9a, whose files the clean run rebuilt to the same figures):

- first run, 827c5c1: every check up to ``record`` passed, and ``faults``
  ended in an error on all 7 items: the disk was full ("No space left on
  device" while copying the project), filled by the clipped windows of the
  stopped DRC draws above, which were then removed;
- second run, 827c5c1 (31 min 55 s): 30 checks passed and ``faults`` failed 2
  of 7. ``eco2_floorplan_signal_on_m8`` called ``checks/floorplan.py``
  without ``--used``, so since b9927e6 the unchanged copy failed on the 7
  spare flops that the change keeps off the chains; its command now passes
  the change's list, which its ``needs`` adds. ``eco2_equivalence_one_gate``
  turned u_ifft's first AND2 into OR2, and eqcheck gave no answer (exit 2:
  "data differs, with registers that no name pairs") where the fault
  expected "not equivalent". Turning the change's own NOR2 (spare_sum0_10)
  into OR2 gave the same answer on the working tree, at u_sum.block_sat.
  The script fails either way; the fault now plants the second and expects
  "equiv: FAIL:". Why eqcheck's pairing falls back on these netlists, where
  the unchanged pair is proved register by register, is not analysed;
- third run, with the two faults mended: SIGNOFF PASS (31 checks passed,
  faults 7 of 7, record 21 of 21, nothing pending, 21 min 12 s at 12
  cores).

The third run's verdicts, in the order printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 70 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  structure    6 of 6 items passed, 106 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  crossings    8 of 8 items passed, 227 s
    PASS  macros       11 of 11 items passed, 244 s
    PASS  bench        15 of 15 items passed, 251 s
    PASS  parasitics   3 of 3 items passed, 252 s
    PASS  electrical   13 of 13 items passed, 254 s
    PASS  slack        36 of 36 items passed, 266 s
    PASS  corners      11 of 11 items passed, 278 s
    PASS  frozen       9 of 9 items passed, 288 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 320 s
    PASS  lvs          7 of 7 items passed, 439 s
    PASS  exceptions   3 of 3 items passed, 654 s
    PASS  constrained  19 of 19 items passed, 655 s
    PASS  clocks       16 of 16 items passed, 655 s
    PASS  sdc          21 of 21 items passed, 656 s
    PASS  routing      6 of 6 items passed, 702 s
    PASS  drc          3 of 3 items passed, 884 s
    PASS  gatesim      22 of 22 items passed, 906 s
    PASS  mutants      2 of 2 items passed, 906 s
    PASS  power        4 of 4 items passed, 907 s
    PASS  ir           2 of 2 items passed, 1019 s
    PASS  rtl          7 of 7 items passed, 1100 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 158 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cde_slice_1g25_eco2: 31 passed; not applicable: antenna, rebuilt, levels

CI
==

``.ci/run`` one step after another took 1952 s on f913e9b, over the 20
minutes that release 2.1 allows. On a clean clone of f913e9b here, beside
the clean run above, the steps took 2462 s one after another; the benches
with metastable synchronizers took 640 s, nearly all of it in three C++
builds of the bench, and release 1.1's sign-off bench and mutants 412 s.

``.ci/run`` now makes the patched copies first and then runs seven lanes
side by side (``make test-lanes``), each step's log printed afterwards
with its verdict and time; the metastable and edge-tap benches build at
-O0, and eco-reset runs the binary that eco builds (a stamp of the
sources and the command). On a clean clone of b535e22 with an empty HOME,
beside the clean run and the DRC draws: 23 passed, 0 failed, 792 s wall
(13 min 12 s), 97 min of CPU. The longest lanes: release 2.1's mutants
and the unit benches (790 s), release 1.1's sign-off bench and mutants
(783 s), release 1.0's flow to placement with its checks and ``--early``
(759 s). On a clean clone of 827c5c1, beside the release run: 23 passed,
0 failed, 511 s wall (8 min 31 s), 83 min of CPU; the longest lane was
release 1.1's sign-off bench and mutants (504 s). Alone, on a clean clone
of fb380fe: 23 passed, 0 failed, 408 s wall (6 min 48 s), 90 min of CPU.
The runner fails when the
lanes are not make test's steps (seen
with a step left out of the lanes) and when a step fails (seen with a step
that does not exist).
