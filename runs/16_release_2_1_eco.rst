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
windows. Release 2.1's layout: the sign-off's draw (36 windows) and the
draws of ``signoff run signoff/cde_slice_1g25_eco2.toml --only drc --seed
N`` listed below.

==========  =======  ===========  ==============  ===============
draw        verdict  items        stock markers   windows covered
==========  =======  ===========  ==============  ===============
sign-off's  pass     3 of 3       28,969          36
seed 1      pass     3 of 3       28,268          63
seed 2      pass     3 of 3       28,991          84
seed 3      pass     3 of 3       27,648          102
seed 4      pass     3 of 3       28,376          112
==========  =======  ===========  ==============  ===============

The same seeds draw the same windows on both layouts (112 after seed 4 on
each), so seeds 5 to 36 would bring release 2.1 to release 2.0's 175. They
were not run here: 68 windows of release 2.1 are not yet drawn.

Hand-off
========

``make handoff-eco2`` on the working build: views, their checks and the
hand-off SDCs' check pass (shift FF setup within 2.9 ps of the sign-off's,
hold within 1.5 ps), and ``build/cde_slice_1g25_eco2/handoff`` holds 16
files with their ``MANIFEST``: the 13 of release 2.0's hand-off and the
change's lists (``change_resolved.txt``, ``changed_cells.txt``,
``compare.txt``). The manifest names commit 80f8375 with uncommitted
changes (documents).

Runs not ended here
===================

- ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` on a clean clone
  of ec34e9a with an empty build folder: release 1.0 rebuilt and SIGNOFF
  PASS (28 passed); then still running release 1.1's sign-off. Not
  recorded.
- ``signoff run signoff/cde_slice_1g25_eco2.toml --release`` on the working
  build: lock to drc passed (drc at 2,922 s); power, ir, faults and record
  had not ended.

CI
==

``.ci/run`` on a clean clone of 4c08d1c with an empty HOME, on the same
machine as the two runs above and release 2.1's DRC draws: 19 passed, 0
failed, 61 min wall, 113 min of CPU. ``make test-eco2`` alone took 2 min
31 s when its runs were written.
