==================
cde_slice releases
==================

Release 2.2
===========

Release 2.2 is release 2.1's function at 1.25 GHz, ``ERR_SAT`` included,
with each register file's read and write clock gated by its own access,
``ID`` revision 3 (interface, Registers), and the handshake rule of its
swap, restore and clear requests (specification, Pages and the swap, Sticky
errors and their clear). Data, latency (115 cycles), throughput (44 samples
a block at four edge taps) and every other register are release 2.1's. Ports, pin shapes, pin order, die and register-file
places are release 2.0's (``[frozen]``); the layout is new.

``lp.mk`` makes it. Release 1.1's, release 2.1's and ``rev/2.2``'s patches
are applied to a copy; ``rev/2.2/rtl.patch`` puts two ``cde_icg`` gates in
each register-file wrapper (enable ``wen`` or ``ren``, ``SE`` on
``scan_en``), returns ``u_ctrl``'s synchronized requests to ``u_cfg``,
which starts and completes requests on the rule, has ``u_ctrl`` take no
drain's end as an acknowledge in a cycle of a rise of its request, and
sets ``ID`` revision 3. ``rev/2.2/tb.patch`` changes the bench's expected
``ID`` and adds run ``cfg_reset``: three resets of clk_cfg alone with
clk_core stopped in a handshake, and sweeps of clk_core's stop over the end
of a withdrawn request's drain. The copy is synthesized by units as the
grade is and laid out with the grade's flow, the gates' tree stage
(``flow/cts_gated.tcl``: each gate stands at its pin and drives the pin's
buffer, fed from the tree net nearest the registers' mean among those
whose own loads it delays by 0.5% of the period at most) and release 2.2's
settings (``rev/2.2/flow_settings.tcl``: the repair sizes and buffers but
rebuilds no logic, and that share). The specification's Power section gives the
breakdown, each saving with its derivation and cost, and the register
files' clocking; run record 17 has the power attempts, run record 18 the
handshake rule, and run record 19 the drain-end mend and the layout signed
off. Every
power figure rests on the register files' abstract Liberty models and is
an estimate.

Sign-off
--------

``signoff/cde_slice_1g25_lp.toml`` includes the grade's locked limits, adds
the goal of at most 81.0 mW on the workload at TT on release 2.1's
``[power]`` table, and holds ports, pins, pin order and outline to release
2.0's final layout (``[frozen]``).

A clone of 53241b1 with an empty build folder gave SIGNOFF PASS in ``make
lp-signoff SIGNOFF_ARGS=--record`` (31 min 31 s, release 2.0's layout built
first for the ``[frozen]`` boundary): 29 checks passed (lock, antenna,
rebuilt, levels and record not applicable in the clone, record written),
and every own script passed on its layout. Releases 1.0, 2.0 and 2.1,
whose files are the same at 53241b1, gave SIGNOFF PASS in one ``make
signoff`` on a clean clone of 5195ccf, release 1.1 open on its pending
``tool:`` row as before, with every own script passing on their layouts,
releases 1.0's and 2.0's starts equal to their manifests and their rows of
``runs/signoff.csv`` unchanged (run record 18). ``signoff run
signoff/cde_slice_1g25_lp.toml --release`` on 016013b then gave SIGNOFF
PASS: 31 checks, lock 2 of 2, faults 11 of 11, record 21 of 21, goals 7
of 7, in 23 min 57 s at -j 6 (run record 19).

Contents
--------

``make lp-handoff`` gathers release 2.2's views in
``build/cde_slice_1g25_lp/handoff`` with its ``MANIFEST``: GDS, LEF,
netlist, Liberty and SPEF at SS and FF, SDCs by mode and corner, the Vt
mix, the leakage before and after the return to RVT, and the power report
at TT by group, unit, register file and clock pin
(``reports/power_breakdown.txt``). Built on the clean clone of 53241b1
after its sign-off: 14 files. The views' check passed (0 failed items).
The hand-off SDCs' check failed on shift-mode hold against the sign-off,
4.1 ps apart at SS against its 2 ps (0.7 ps at FF; ``signoff/pending``,
``lp-handoff-sdc``), so the files were gathered by the target's remaining
steps; its ``MANIFEST`` is
``runs/19_handoff_release_2_2.manifest``.

What differs from release 2.1:

- ``ID`` revision 3;
- ten ``ICGx1`` clock gates, one at each register-file clock pin, 31 clock
  gates in all; a port that is not accessed sees no clock edge;
- the handshake rule: ``u_ctrl``'s synchronized requests return to
  ``u_cfg`` through two more synchronizers, and 6 more clk_cfg flops hold
  the requests' histories (212 clk_cfg flops against 202);
- the swap's acknowledge only at the end of the drain begun at its
  request's own rise;
- a new layout in the same die and pins: 50,660 cells against 52,765;
- power on the workload at TT 74.88 mW against 88.12 (estimates).

Figures
-------

Release 2.2's figures come from its recorded sign-off on the clean clone
of 53241b1 (run record 19) unless the source names another; release 2.1's
from run record 16.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
     - source
   * - power on the workload at TT (goal at most 81.0 mW)
     - 88.12 mW
     - 74.88 mW
     - sign-off power
   * - standard cells: clock, sequential, combinational
     - 7.90, 19.78, 15.55 (43.24) mW
     - 8.01, 19.66, 14.92 (42.60) mW
     - ``tools/power_breakdown.py``
   * - register files: Liberty, drop-analysis power
     - 31.56, 13.33 mW
     - 18.95, 13.33 mW
     - ``tools/power_breakdown.py``
   * - the ten register-file clock pins
     - 30.81 mW
     - 18.19 mW
     - ``tools/power_breakdown.py``
   * - setup at SS, functional
     - +13.1 ps
     - +12.9 ps
     - sign-off slack
   * - setup at TT, FF, functional, every path but ``out_*``
     - +233.3, +281.0 ps
     - +233.3, +301.6 ps
     - sign-off slack
   * - ``out_*`` setup at SS
     - +76.9 ps
     - +93.7 ps
     - sign-off slack
   * - hold at FF, SS, TT, functional
     - +8.0, +28.2, +18.2 ps
     - +7.9, +24.5, +11.2 ps
     - sign-off slack
   * - scan shift, setup at SS, hold at FF
     - +318.0, +8.0 ps
     - +304.0, +7.9 ps
     - sign-off slack
   * - port registers from the mean clock, SS
     - 8.8 ps
     - 7.4 ps (at most 40; 7.1 ps at FF)
     - sign-off clocks
   * - clk_core spread over every sink at SS
     - 29.3 ps
     - 24.4 ps (limit 40.0 ps; insertion 310.3 to 334.6 ps)
     - ``checks/clock_tree.tcl``
   * - clock gates
     - 21
     - 31
     - final netlist
   * - static drop, VDD and VSS
     - 2.34%, 2.28%
     - 2.04%, 1.45%
     - sign-off ir
   * - Vt mix final, RVT / LVT / SLVT
     - 87.33 / 8.57 / 4.10%
     - 83.55 / 10.84 / 5.61%
     - ``checks/vt_mix.py``
   * - leakage at TT, before / after the return to RVT
     - 0.7064 / 0.6764 mW (release 2.0's cells)
     - 0.7009 / 0.6811 mW
     - ``make lp-leakage``
   * - leakage at SS, before / after
     - 1.0864 / 0.8928 mW
     - 1.0482 / 0.9217 mW
     - ``make lp-leakage``
   * - cells synthesized, placed
     - 44,706, 52,765
     - 44,464, 50,660
     - sign-off record
   * - cell area
     - 8,193.3 um2
     - 7,954.8 um2
     - sign-off record
   * - utilization, floorplan / routed
     - 54.2 / 60.3%
     - 54.21 / 58.8%
     - ``checks/utilization.py``, sign-off record
   * - wire length
     - 226,948 um
     - 218,441 um
     - sign-off record
   * - DRC windows drawn
     - 180 of 180 (18 draws, all pass)
     - 180 of 180 (31 draws, all pass)
     - ``tools/drc_windows.py``, run record 19

Cells by unit and threshold, and power by unit, of release 2.2's first layout are in run record 17.

Closed and open
---------------

Closed for release 2.2:

- the power goal: 74.88 mW on the workload at TT against at most 81.0,
  with the standard cells at 42.60 mW against release 2.1's 43.24
  (estimates on the register files' Liberty);
- the handshakes after a reset of clk_cfg alone: the bench's run
  ``cfg_reset`` fails on the RTL before the mend and passes, also with the
  metastable synchronizer models; ``make test-handshake-lp-exact`` passes
  28 of 28 and fails on both earlier RTLs; the review H-1 to H-4;
- a new request that rises in the cycle in which a withdrawn request's
  drain ends: the sweeps of run ``cfg_reset`` fail on the RTL before the
  mend at 800 and 888.9 ps and both edge-tap counts and pass after (``make
  test-lp-cfg-reset``); the other eleven runs are unchanged; the review
  H-5;
- the review P-1 to P-10 in ``doc/design_review.rst`` with their states;
- the gating: ``make test-gating-lp`` holds all 31 gates to their rules in
  every cycle of the 12 bench runs at both edge-tap counts, and ``make
  test-lp-mutants`` kills 40 of the 40 mutants of the new enables; the
  planted faults of ``make test-lp-mutants-weak`` fail as they must;
- equivalence: the sign-off's ``equiv`` decides every register, and
  ``make lp-equiv`` proves the layout's netlist equal to the patched RTL;
- the register-file clock pins known from the second edge of their
  domain's reset on, in the RTL and the layout's netlist (``make
  lp-xcheck``, 40 of 40), the check seen to fail on a planted undriven
  read enable (``make lp-xcheck-rf-selftest``);
- each gate's enable taken ahead of the pin's buffers, with +192.5 ps of
  setup at SS or more and +104.0 ps of hold at FF (``make
  lp-gate-enables``);
- the sign-off on a clean checkout and the release run, both SIGNOFF PASS,
  every own script passing on the layout;
- DRC drawn in all 180 windows of the layout, 31 draws, all passing;
- the hand-off with its manifest; CI green (run record 19, CI).

Open for release 2.2:

- nothing that the sign-off judges; the known weaknesses below stand;
- the hand-off SDCs' check (``signoff/pending``, ``lp-handoff-sdc``): the
  project's timer reads hold on ``in_data`` into ``u_in``'s port registers
  4.1 ps under the sign-off's at SS (0.7 ps at FF), in both modes, where
  the hand-off SDCs equal the project's to 0.001 ps; the check holds shift
  mode to the sign-off within 2 ps (run record 19, Hand-off);
- ``make test-handshake-lp`` fails (209 of 224, as before the drain-end
  mend): its synchronizer model takes late a change that came 4 ns before
  the edge, and the race case then completes a swap on the old drain,
  with no rise seen by the core; it stays, outside CI, as a listed miss
  (run record 18, The directed check; run record 19, The test);
- the pending list holds no row of release 2.2's sign-off configuration.

Known weaknesses
----------------

None of these is a failing check.

- The power figures rest on the register files' abstract Liberty models,
  which charge each clock edge alike; the saving on the register files
  (12.62 mW) is an estimate, and the standard cells' 0.30 mW under release
  2.1 comes from the repair that rebuilds no logic, not from the gating.
- The gates' own stuck-at faults reach only a register file, which is on
  no chain: the scan test cannot detect them (design review P-7).
- Scan capture through the new gates is not simulated: the checker raises
  ``scan_en`` itself for 24 clk_core cycles of the first reset, while every
  gate is open anyway.
- That ``rdata`` holds without a read rests on the memory model; the
  Liberty does not state it, and the check compares with a free-clock
  model that is the same model (design review P-5).
- The simulations run without delays: glitches on the gated clocks are
  left to static timing.
- The repair keeps the synthesized logic through a Tcl trace on the
  database's read (``rev/2.2/flow_settings.tcl``), since the flow has no
  setting for it; a flow that reads the database by another command would
  not get it.
- At the tree's estimate, ``u_coef_ram``'s write pin on clk_cfg stood
  +14.8 ps from clk_cfg's registers' mean of 203.3 ps; routed and
  extracted, the registers sit at 247.2 to 258.8 ps at SS and the pin at
  187.2 ps, a spread over every sink of 71.6 ps (the project's limit for
  clk_cfg 250 ps). clk_cfg's tree came out five levels deep, and the
  tree's estimate of it was 53 ps short.
- The tree stage hangs nine of the ten gates on taps, ``u_coef_ram``'s
  write gate straight on clk_cfg's root (run record 18, The clock tree);
  the sign-off's clocks check did not see the 52.9 ps spread that an
  earlier choice gave, which only the project's own check found.
- The sign-off's mutants check leaves three survivors (29 of 30, 18 of 20
  of control; numbers 9, 93 and 102 in release 2.2's draw): the faults of
  release 1.0's survivors 8, 93 and 103 in code that release 2.2 does not
  change, a twiddle rounding bit that cannot reach the result and
  ``u_td``'s pipeline enable held open (run record 02, Release 1.0 above).
- In release 2.2's gating check alone, the windows of ``u_ctrl``'s and
  ``u_cfg``'s earlier swap gates are wider than release 1.0's check gave
  them (run record 17, Gating, mutants and bench).
- The handshake rule rests on timing: the core's view of a fall reaches
  ``u_cfg`` within five clk_core periods through the crossings' budgets,
  under one clk_cfg period, so clk_cfg's period must stay above 4.0 ns. A
  third edge in the histories would not rest on it, but would delay a
  restore after a second reset of clk_core alone by one clk_cfg edge,
  which the 48-edge bound has no room for.
- The bench has no crossing delays. The races that need them are held by
  the directed check alone, which reads internal names.
- Run ``cfg_reset`` places its stops by cycle counts: a change of
  ``T_DRAIN`` or of the synchronizers' depth could move them out of the
  drain or the clear's window, and its drain-end sweeps' windows were set
  from the rise times of a probed copy of the bench at 800 and 888.9 ps.
  In its restore case the last blocks pass on the RTL before the mend too;
  the fault shows there in ``STATUS`` and the completion time. The sweeps'
  rewrite of the old page finds blocks that match neither page at some
  stops only; the completion time fails at every stop that meets the fault.
- The reset window of release 2.2's models is 181.9 ps, the widest of the
  five layouts: clk_cfg's tree came out five levels deep, and its
  registers sit about 70 ps later than on the layout before (run record
  19, The layout).
- The interface's new exceptions to the swap and clear timing were counted
  through the RTL, not simulated, and no bound was checked at clk_cfg
  periods other than 5 ns or at two edge taps.
- Hold at FF is +7.9 ps in the sign-off, under the flow's aim of 10 ps.

Release 2.1
===========

Release 2.1 is release 2.0, the 1.25 GHz grade, with an output saturation
flag: ``STATUS`` bit 8, ``ERR_SAT``, set by an output block that the slice
drives with a saturated sample (its rounded sum above 127 or below -128),
cleared by ``ERR_CLEAR`` bit 8 under the rules of ``ERR_ABORT`` and
``ERR_STRAY``; ``ID`` reads revision 2 (interface, Output saturation).
Data, latency (115 cycles), throughput and every other register are
release 2.0's. The 1.125 GHz releases do not take it.

The change
----------

It is a change in metal on release 2.0's final layout: 71 of the 480 spare
cells rewired and 7 flop pins moved, no cell added, removed, moved or
resized, fill included, so the masks below metal 1 are reused. Die, pins,
pin order and the register files' places are release 2.0's.

``eco2.mk`` makes it. Release 1.1's patches and ``eco/eco2/rtl.patch`` and
``tb.patch`` are applied to a copy. The copy is synthesized by units with
release 2.0's port times, and every unit but ``u_sum``, ``u_oro``,
``u_ctrl`` and ``u_cfg`` comes out cell for cell as in release 2.0. The
change of ``eco/eco2/change.txt`` is then drawn on release 2.0's database,
which ``make eco2-start-check`` holds to ``eco/release_2.0.manifest``
(``flow/eco2``: spare assignment, rewiring, routing of the touched nets,
extraction). Run record 16 has the attempts and the figures.

Masks. The change's own wires lie on metal 1 to 4, but the detailed router
moved three neighbouring nets and one touched net onto metal 5 to 7 at five
places, so metals 1 to 7 and vias 1 to 6 change. Vias 7 and 8, metals 8 and
9 and every layer below metal 1 are release 2.0's (``[frozen]`` in
``signoff/cde_slice_1g25_eco2.toml``), so release 2.0's base masks serve
it. The integration notes give them.

Sign-off
--------

``signoff/cde_slice_1g25_eco2.toml`` includes the grade's locked limits and
holds the change to release 2.0's final layout with ``[frozen]`` (base
layers, ports, pins, pin order, outline, and the shapes on vias 7 and 8 and
metals 8 and 9).

Release 2.1 was signed off on a clean checkout of f913e9b with an empty
build folder (run record 16, The clean run). ``make signoff
SIGNOFF_ARGS=--record`` rebuilt all four releases of that time and gave
SIGNOFF PASS on ``signoff/cde_slice.toml``, ``signoff/cde_slice_1g25.toml``
and ``signoff/cde_slice_1g25_eco2.toml`` (29 checks; lock is not applicable
in a clean clone), and release 1.1's configuration OPEN as before on its
pending equivalence row. Every own script passed on all four layouts.
``make eco-start-check`` and ``make eco2-start-check`` found releases 1.0
and 2.0 rebuilt equal to their manifests, and the recorded
``runs/signoff.csv`` is byte for byte the committed one. ``[frozen]`` finds
0 changes to the base layers, ports, pins, pin order, outline and the
shapes on vias 7 and 8 and metals 8 and 9. The sign-off's equiv decides
every register against the synthesis by units of the patched RTL.

``signoff run signoff/cde_slice_1g25_eco2.toml --release`` on the working
build with this configuration (two planted faults mended, run record 16,
The release run) gave SIGNOFF PASS (31 checks passed, faults 7 of 7, record
21 of 21, nothing pending, 21 min 12 s at 12 cores). ``make handoff-eco2``
on the clean clone built release 2.1's hand-off, 16 files and its manifest
(``runs/16_handoff_release_2_1.manifest``). Every one of the die's 180 DRC
windows has been drawn on release 2.0's and on release 2.1's layouts, each
draw passing. The record of release 2.1 is complete at commit a92cd9d.

Contents
--------

``make handoff-eco2`` gathers release 2.1's views in
``build/cde_slice_1g25_eco2/handoff`` with its ``MANIFEST``: GDS, LEF,
netlist, Liberty and SPEF at SS and FF, SDCs by mode and corner, the Vt mix,
the leakage of release 2.0's and 2.1's layouts, and the change's lists:
``change_resolved.txt`` (each gate, its spare and its nets),
``changed_cells.txt`` and ``compare.txt`` (cells and nets changed against
release 2.0).

What differs from release 2.0:

- ``STATUS`` bit 8 and ``ERR_CLEAR`` bit 8 (``ERR_SAT``), ``ID`` revision 2;
- 7 spare flops clocked and 64 spare gates in use, off the scan chains
  (integration notes, Release 2.1);
- the change's path into ``pend_sat`` is now the worst setup path at SS on
  the flow's extraction, and ``out_valid``'s output margin is smaller
  (Known weaknesses, below).

Figures
-------

Release 2.1's figures come from run record 16 and release 2.0's from run
record 15, unless the source names another. The sign-off's worst setup at
TT and FF over every path, ``out_*`` included, is not on record for
release 2.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - source
   * - setup at SS, functional
     - +13.6 ps
     - +13.1 ps
     - sign-off slack
   * - setup at TT, FF, functional, every path but ``out_*``
     - +233.6, +281.0 ps
     - +233.3, +281.0 ps
     - sign-off slack
   * - setup at TT, FF, functional, worst path (an ``out_*`` path)
     - +182.7, +238.9 ps
     - not on record
     - sign-off slack
   * - hold at FF, SS, TT, functional
     - +8.0, +29.0, +18.2 ps
     - +8.0, +28.2, +18.2 ps
     - sign-off slack
   * - setup at SS, scan shift (10 ns)
     - +318.0 ps
     - +318.0 ps
     - sign-off slack
   * - ``out_*`` setup at SS
     - +77.3 ps
     - +76.9 ps
     - sign-off slack
   * - the change's path into ``pend_sat``, setup at SS
     -
     - +5.8 ps (flow extraction)
     - ``reports/timing_after.txt``
   * - power on the workload at TT
     - 88.1 mW
     - 88.12 mW
     - sign-off power
   * - static drop, VDD and VSS
     - 2.34%, 2.28%
     - 2.34%, 2.28%
     - sign-off ir
   * - Vt mix final, RVT / LVT / SLVT
     - 87.33 / 8.57 / 4.10%
     - 87.33 / 8.57 / 4.10% (no cell changed)
     - ``checks/vt_mix.py``
   * - leakage at TT, SS
     - 0.6764, 0.8928 mW
     - 0.6764, 0.8928 mW (the same cells; the report does not weigh input
       states)
     - ``make eco2-leakage``
   * - wire length
     - 224,878 um
     - 226,948 um
     - sign-off record
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     - sign-off frozen
   * - nets changed
     -
     - 173 rerouted (sign-off), 71 new
     - sign-off frozen, ``reports/compare.txt``
   * - spare cells used, left
     - 0, 480
     - 71 (7 SDFH, 14 AO22, 17 NAND2, 23 NOR2, 10 INV), 409
     - ``checks/spares.py --used``
   * - spare clusters used
     -
     - 12 of 24: sum0 14, fft7 13, fft5 9, td2 8, cmul0 7, ifft2 5, fft6 4,
       td0 4, ifft4 3, cmul1 2, fft2 1, td1 1
     - ``reports/assign.txt``
   * - masks that change
     -
     - metals 1 to 7, vias 1 to 6
     - sign-off frozen
   * - clk_core spread over every sink at SS
     - 29.2 ps
     - 29.3 ps (limit 40.0 ps; insertion 307.0 to 336.3 ps)
     - ``checks/clock_tree.tcl``
   * - DRC windows drawn
     - 180 of 180 (40 draws, all pass)
     - 180 of 180 (18 draws, all pass; seeds chosen by the windows they
       draw)
     - ``tools/drc_windows.py``, run record 16

Closed and open
---------------

Closed for release 2.1:

- the function and its bench: the model gives each block's saturation; the
  patched bench judges every ``STATUS`` read's bit 8 against the events,
  with a run ``err_sat`` (blocks that saturate and blocks that do not,
  saturation in discarded samples only, the clear in the event's own cycle,
  clears in traffic, a reset of each clock alone with the flag set, ``ID``
  0xCE24); the sign-off's bench, coverage (lines 100%, branches 99.5%) and
  mutants pass; ``make test-eco2-mutants`` kills 50 of the 51 mutants of
  the new lines, the 51st argued equivalent (a dropped block's record
  loading ``pend_sat``, which no read uses);
- the review M-1 to M-14 in ``doc/design_review.rst``, each with its fix and
  run;
- equivalence: the sign-off's ``equiv`` decides every register of the ECO's
  netlist against the synthesis by units of the patched RTL; the
  equivalence checker proves the synthesis equal to the RTL and the
  layout's netlist equal to the synthesis register by register (``make
  eco2-equiv``);
- the metal-only rule and the boundary, by the sign-off's ``[frozen]`` check
  started at release 2.0's final layout;
- the crossing of ``core_err[2]`` through a two-flop synchronizer and the
  third clear-mask bit in the qualified crossing, named by their spare
  instances in the configuration;
- DRC on every window of both grade layouts: release 2.0's 180 of 180 in 40
  draws, release 2.1's 180 of 180 in 18 draws, every draw passing (run
  record 16, DRC windows);
- the clean-checkout ``make signoff`` of all four releases of that time, the
  hand-off of release 2.0 (``make handoff``, whose netlist and fast SPEF are
  the files that ``eco/release_2.0.manifest`` holds), release 2.1's
  hand-off and its release run, and CI within 20 minutes in lanes (792 s
  and 511 s, Continuous integration below).

Open for release 2.1:

- nothing that a check judges; the known weaknesses below stand;
- the pending list holds no row of release 2.1's configuration, and no item
  of it stands as a tool fault. Release 1.1's equivalence row stays (tried
  again with signoff 1.6d in the clean run: 149 registers undecided).

Known weaknesses
----------------

None of these is a failing check.

- Setup at SS on the change's path into ``pend_sat`` ends +5.8 ps from the
  period on the flow's extraction: 7 spare gates after the saturation
  logic, and that flop's leaf arrives 38 ps before the launch's.
- ``out_valid``'s output slack falls, since the event reads the net that
  drives its port buffer (its register's own output net reaches metal 6).
- The 7 spare flops stay off every scan chain, so the scan test reaches no
  fault in them or in the saturation OR behind them (integration notes).
- The taps were found by random simulation (``flow/eco2/taps.py``) and the
  change screened the same way before layout; the proofs are the
  equivalence checks of the finished layout.
- The pend flag can be loaded from a dropped block's record, which no read
  then uses (the one surviving mutant).
- A changed gate in release 2.1's layout netlist (the change's own NOR2
  turned OR2, or ``u_ifft``'s first AND2) makes the equivalence checker
  give no answer, with registers that it cannot pair by name, rather than
  "not equivalent". ``make eco2-equiv-layout`` fails on it either way, and
  the unchanged netlist is proved register by register. Why the pairing
  falls back is not analysed (run record 16, The release run).

- After a reset of clk_cfg alone with clk_core stopped, ``u_cfg`` starts
  its next request while the stopped core may still see the previous one
  high. A swap written then can complete at the end of the core's old drain
  with the new bins and the old edge taps, and an ``ERR_CLEAR`` of clk_core
  bits held through that reset can be acknowledged with clk_core stopped
  and clear nothing (interface, Requests that meet). Release 2.2 mends
  both in a new layout; this release keeps its layout and the fault.
- ``u_ctrl`` takes the end of a drain as the swap's acknowledge also in a
  cycle in which its synchronized request rises. A drain runs on after its
  request falls, so a request that the core sees rise in the cycle in
  which a withdrawn request's drain ends completes at once, while blocks
  still read the old page. It needs a request withdrawn by a reset of
  clk_cfg alone, and clk_core stopped and run again so that the new rise
  meets that cycle. This
  release's bench has no case for it. Release 2.2 mends it in its layout
  of 53241b1; this release keeps its layout and the fault.

Release 2.0
===========

Release 2.0 is the 1.25 GHz grade of ``cde_slice``: release 1.1's RTL and
bench, function for function, laid out afresh with clk_core at 800 ps in
release 1.0's die, pin shapes, places and order and register-file places,
so that the chip can place either grade in the same slot. clk_cfg stays at
200 MHz, scan shift at 100 MHz, and the port budgets stay in ns (355 ps in,
400 ps out, 2.5 ns configuration). It is signed off. Its layout and ``make
signoff`` were run on a clean checkout of commit 0f4760c. Commit f53276b
names the proof's stage files one by one in the equivalence faults of
releases 1.0 and 2.0, so that the sign-off's copies of a build of over 3 GB
hold them, and the release runs were made on it in the same build; the
commits after it change documents only (run record 15).

``grade.mk`` makes it: the locked patches of release 1.1 applied to a copy
of the RTL and bench, no patch of the grade's own (no placed path needed
one), synthesis by units (``SYNTH_HIERARCHY=units``), 480 spare cells,
release 1.0's core, and clk_core's period of 800 ps for the constraints,
which take it from ``CDE_CORE_PERIOD_PS`` (888.889 ps when unset). The
grade's own flow setting is one: its tree builder limits the slew at
register clock pins to 30 ps (``grade/1g25/flow_settings.tcl``), which
took the spread of clk_core over every sink from 41.6 to 29.2 ps (design
review G-2).

The routed layout (``doc/img/cde_slice_1g25_final.png``) has the register
files in a row above the south port strip, and the coefficient file on the
north edge between the FFT (west half) and the IFFT (east half), as in
release 1.0. Releases 1.0 and 1.1's layouts, their placement and the
congestion maps are in ``doc/img/`` too.

Sign-off
--------

``signoff/cde_slice_1g25.toml`` includes the grade's locked limits, gives
clk_core's period to the constraints of each mode (``CDE_CORE_PERIOD_PS``)
and holds ports, pins, pin order and outline to release 1.0's final layout
(``[frozen]``). Releases 1.0 and 1.1 keep their verdicts.

On a clean checkout of 0f4760c with an empty build folder, and f53276b for
the release runs (run record 15):

- ``make signoff SIGNOFF_ARGS=--record`` rebuilds and signs off the three
  releases of that time: SIGNOFF PASS on ``signoff/cde_slice.toml``
  (release 1.0), SIGNOFF OPEN on ``signoff/cde_slice_eco1.toml`` (release
  1.1, equiv alone, as before) and SIGNOFF PASS on
  ``signoff/cde_slice_1g25.toml`` (31 checks); the project's own scripts
  pass on all three layouts, and ``runs/signoff.csv`` comes out equal to
  the committed one;
- ``signoff run signoff/cde_slice_1g25.toml --release`` gives SIGNOFF PASS
  with nothing open;
- ``make handoff`` gathers the grade's hand-off in
  ``build/cde_slice_1g25/handoff`` with its manifest; ``make handoff-eco``
  and ``make handoff-release`` still gather release 1.1's and 1.0's;
- the rebuilt release 1.0 database equals release 1.0's manifest (``make
  eco-start-check``).

The bench, coverage and mutants of the grade's RTL and bench are those of
release 1.1: ``make test-signoff-eco`` runs them in CI on the same patched
copy, and the grade's CI steps run its lock and design checks. Its full
sign-off runs them again at 800 ps (bench 14 of 14 items, coverage and
mutants pass).

Contents
--------

``make handoff`` gathers the grade's views in
``build/cde_slice_1g25/handoff`` with its ``MANIFEST``: GDS, LEF, netlist,
Liberty and SPEF at SS and FF, SDCs by mode and corner, the Vt mix and the
leakage before and after the return to RVT. ``make handoff-eco`` and ``make
handoff-release`` still gather release 1.1's and release 1.0's.

What differs from release 1.1:

- clk_core at 800 ps; power, drop, leakage and margins follow (Figures);
- synthesis by units, so that a functional ECO in one unit leaves the
  others cell for cell as laid out (specification, 1.25 GHz grade);
- 480 spare cells in 24 clusters for metal-only changes (integration
  notes, Spare cells);
- the clock tree's sink slew limited to 30 ps (design review G-2);
- scan chains of 1,366 and 1,367 flops, chains 0 and 1 inverting; a test
  program for release 1.0 or 1.1 does not fit the grade;
- ``ID`` reads as in release 1.1: software cannot tell the grades apart.

Figures
-------

The figures come from the clean run and the release run of run record 15,
beside release 1.0's (run records 09, 11 and 15). Figures that touch the
register files are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (1.125 GHz)
     - release 2.0 (1.25 GHz)
     - source
   * - setup at SS, functional
     - +13.9 ps at 888.9 ps
     - +13.6 ps at 800 ps
     - sign-off slack
   * - setup at TT, FF, functional, every path but ``out_*``
     - +262.5, +367.8 ps
     - +233.6, +281.0 ps
     - sign-off slack
   * - setup at TT, FF, functional, worst path (an ``out_*`` path)
     - +249.3, +318.7 ps
     - +182.7, +238.9 ps
     - sign-off slack
   * - hold at FF, SS, TT, functional
     - +10.6, +31.8, +18.9 ps
     - +8.0, +29.0, +18.2 ps
     - sign-off slack
   * - setup at SS, scan shift (10 ns)
     - +502.4 ps
     - +318.0 ps
     - sign-off slack
   * - hold at FF, scan shift
     - +10.6 ps
     - +8.0 ps
     - sign-off slack
   * - ``out_*`` setup at SS
     - +122.9 ps
     - +77.3 ps
     - sign-off slack
   * - power on the workload at TT
     - 76.4 mW (register files 40.5, clock 5.1)
     - 88.1 mW (register files 44.9, clock 7.9)
     - sign-off power (estimate)
   * - static drop, VDD and VSS
     - 2.08%, 2.03%
     - 2.34%, 2.28% (files at 3.333 and 2.222 mW)
     - sign-off ir (estimate)
   * - Vt mix routed, RVT / LVT / SLVT
     - 75.35 / 16.50 / 8.15%
     - 70.37 / 19.22 / 10.42%
     - ``checks/vt_mix.py`` on ``5_route.def``
   * - Vt mix final, RVT / LVT / SLVT
     - 89.31 / 7.24 / 3.46%
     - 87.33 / 8.57 / 4.10%
     - ``checks/vt_mix.py``
   * - leakage at TT, before and after the return to RVT
     - 0.688, 0.668 mW
     - 0.706, 0.676 mW
     - ``make leakage``, hand-off
   * - leakage at SS, before and after
     - 0.965, 0.838 mW
     - 1.086, 0.893 mW
     - ``make leakage``, hand-off
   * - cells synthesized / placed
     - 41,981 / 48,010
     - 44,686 / 52,765 (480 spares, 144 ties)
     - sign-off size, placement
   * - cell area, utilization routed
     - 7,655.6 um2, 56.9%
     - 8,193.3 um2, 60.3%
     - sign-off placement
   * - utilization at the floorplan
     - 52.9%
     - 54.2% (window 53 to 62%)
     - ``checks/utilization.py``
   * - die
     - 190.782 x 89.100 um, 16,998.7 um2
     - as release 1.0
     - sign-off goals
   * - hold buffers
     - 2,164
     - 2,056
     - final netlist
   * - clk_core insertion at SS, mean (earliest to latest)
     - 325.8 ps (315.4 to 355.3)
     - 313.9 ps (307.0 to 336.2)
     - ``checks/clock_tree.tcl``
   * - clk_core spread over every sink at SS
     - 39.9 ps
     - 29.2 ps (limit 40.0 ps, 5% of the period)
     - ``checks/clock_tree.tcl``
   * - port registers from the mean, SS
     - 30.8 ps
     - 8.9 ps
     - sign-off clocks
   * - clock slew, worst register pin at TT
     - 26.1 ps
     - 17.0 ps
     - sign-off clocks
   * - wire length
     - 216,953 um
     - 224,878 um
     - sign-off record
   * - scan chains
     - 7 x 1,360 on clk_core, 191 on clk_cfg
     - 1,366 to 1,367 x 7, 199; 48 spare flops on none
     - ``checks/scan_chains.py``, ``make scan-flush``
   * - latency
     - 115 clk_core cycles
     - 115 clk_core cycles, 92.0 ns
     - sign-off bench
   * - new samples a 16-cycle block
     - 44, 3.09 GS/s
     - 44, 3.44 GS/s
     - sign-off bench

Stable synthesis and spare cells
--------------------------------

With synthesis by units, a resynthesis with ``ID``'s revision field one
higher changes ``u_cfg`` alone: every other unit and the top come out cell
for cell as before (``make grade-synth-trial``). Against the flat synthesis
of releases 1.0 and 1.1 on the same RTL it costs 1,779 synthesized cells
(4.1%), 39 placed cells (0.1%) and 9.3 ps of placed setup slack at SS
(+24.1 against +33.4 ps, ``make grade-units-slack``).

The spare cells are 24 clusters of 20 RVT cells (inverters, NAND2, NOR2,
AO22 as multiplexers, buffers and scan flops) near the transforms, the
multiplier, the FIR and the output end, inputs tied low, outputs free
(``checks/spares.py``). The integration notes say where they are and how a
metal-only change uses them. No sign-off check needs an entry for them:
structure, constrained, equiv and crossings pass with them in.

Closed and open
---------------

Closed for release 2.0:

- the grade's budgets in the specification (1.25 GHz grade) before its
  first placement, and its results beside them;
- the review of the budgets, G-1 to G-9 in ``doc/design_review.rst``, each
  with its run or test and passing;
- the sign-off, with the release bars, and every own script on the final
  layout: equivalence with the RTL, scan flush (18 of 18), the four-state
  reset check (38 of 38), Vt mix, utilization, floorplan, scan chains,
  clock tree, views, hand-off SDCs and spares;
- the drop-in boundary: ports, pins, pin order and outline held to release
  1.0's final layout by the sign-off's ``[frozen]`` check (0 changes);
- ``make test-meta-grade``: release 1.1's bench at 800 ps with metastable
  synchronizers and a drifting clk_cfg, 60 runs pass (not in CI).

Open for release 2.0: nothing in the pending list.

Known weaknesses
----------------

None of these is a failing check.

- Hold at FF ends at +8.0 ps in the sign-off, +9.0 ps on the flow's
  extraction, under the flow's aim of 10 ps: the return to RVT keeps hold
  where routing left it.
- The spare flops' clocks are tied: a change that uses one joins it to a
  leaf of the tree with an arrival, skew and hold that nothing budgeted.
- The spares were counted as 1% of release 1.0's 48,010 placed cells; they
  are 0.91% of the grade's 52,765.
- Utilization routed is 60.3%, 1.7 points under the top of the grade's
  window, so a later change has less room than one to release 1.0.
- The restore's bound at 800 ps holds with no clk_core edge to spare
  (G-1); the crossings' wire budgets in that count are argued, not
  simulated.
- Chains 0 and 1 of the grade invert the data and release 1.0's do not, so
  test programs differ between the grades (integration notes).
- ``checks/synth_units.py`` compares units by cell names and connections; a
  renumbering of the top's nets alone would make it fail where the units
  are the same. ``synth_borders.txt`` is written but no run reads it back.
  (Release 2.1 mends both: the check names the top's unnamed nets by their
  drivers with ``--lef``, and release 2.1's synthesis reads the borders.)

- After a reset of clk_cfg alone with clk_core stopped, ``u_cfg`` starts
  its next request while the stopped core may still see the previous one
  high. A swap written then can complete at the end of the core's old drain
  with the new bins and the old edge taps, and an ``ERR_CLEAR`` of clk_core
  bits held through that reset can be acknowledged with clk_core stopped
  and clear nothing (interface, Requests that meet). Release 2.2 mends
  both in a new layout; this release keeps its layout and the fault.
- ``u_ctrl`` takes the end of a drain as the swap's acknowledge also in a
  cycle in which its synchronized request rises. A drain runs on after its
  request falls, so a request that the core sees rise in the cycle in
  which a withdrawn request's drain ends completes at once, while blocks
  still read the old page. It needs a request withdrawn by a reset of
  clk_cfg alone, and clk_core stopped and run again so that the new rise
  meets that cycle. This
  release's bench has no case for it. Release 2.2 mends it in its layout
  of 53241b1; this release keeps its layout and the fault.

Limits of the release
---------------------

The same as release 1.0's (below), and the known weaknesses above: hold at
FF under the flow's aim of 10 ps, spare flops whose clocks nothing
budgeted, and the restore's bound with no clk_core edge to spare.

Release 1.1
===========

Release 1.1 is the first change to the released block, commit 1ef6327,
whose layout was built and signed off on a clean checkout of commit
39cff3c (the next commit changed documents, the sign-off record and the
names of two ECO targets, which no build stage reads; run record 13). It
adds the restore of the core's page after a reset seen by clk_core alone:
with a valid page and no swap pending, the slice sends the active page to
the core again through the swap handshake, with no host access, and every
block whose ``in_sob`` comes at or after the 48th rising clk_core edge
after ``rst_n`` rises is bit-exact. Release 1.0 left the output at zero
after such a reset until the host wrote a whole page and swapped.
``STATUS`` bit 3 shows the restore while it runs, and ``ID`` bits [7:4]
read 1. ``out_data`` is zero from the first edge of a reset, which release
1.0 did not ensure (design review E-8). The specification, the interface
and the integration notes describe release 1.1 and say what release 1.0
did differently.

Release 1.1 was first declared at commit 092d765 (run record 12). Bench
runs with metastable synchronizers (``make test-meta``, run record 13) then
found that a second clk_core reset at a restore's acknowledge could leave
bit 3 clear for a clk_cfg cycle while the core had no page (design review
E-10). Bit 3 now also shows a loss that is seen and not yet taken up, and
the ECO was made again from its first step. The same runs found three
faults of the bench (E-11 to E-13), and the interface now says that a
``STATUS`` read just after a core reset may still show ``ERR_ABORT`` or
``ERR_STRAY`` of the block that the reset cut (E-14). Commit 092d765's
layout is replaced, and its hand-off with it.

After release 1.1, the patched bench gained settings for clk_cfg's period
and phase, which ``make test-meta`` uses so that clk_cfg drifts over
clk_core (run record 14). Without them the bench runs as released, and the
RTL, the layout and the hand-off are unchanged. A clean run of commit
6cc1824 (run record 14) gave the same verdicts and figures, an ECO layout
byte for byte that of 39cff3c, and a hand-off manifest naming 6cc1824.

The change is an ECO on release 1.0's layout. The RTL, the bench and its
vectors stay as released. make rebuilds release 1.0's final database from
the committed scripts and holds it to the released checksums
(``eco/release_1.0.manifest``), applies ``eco/eco1/rtl.patch`` and
``eco/eco1/tb.patch`` to a copy, synthesizes the copy with the release's own
synthesis, and a scripted stage (``eco_layout.mk``, ``flow/eco/``) brings
the changed registers' fan-in cones into the database: 419 gates and 8
registers added, 268 gates swept, no start cell moved. Run records 12 and
13 have the figures and what failed on the way.

Sign-off
--------

``signoff/cde_slice_eco1.toml`` signs the ECO off with the same locked
limits, a ``[frozen]`` table (ports, pins, pin order, outline, placement and
clock tree kept from release 1.0), the new crossing and its own goals on
cells added and nets rerouted.

On a clean checkout of 39cff3c with an empty build folder (run record 13):

- ``make signoff SIGNOFF_ARGS=--record`` (33 minutes) rebuilds release 1.0
  and gives SIGNOFF PASS (28 checks, faults 7 of 7) on
  ``signoff/cde_slice.toml``, then rebuilds the ECO and gives SIGNOFF OPEN
  (28 checks passed, faults 3 of 3) on ``signoff/cde_slice_eco1.toml``:
  every check passes but equiv, which stands open as a fault of the tool
  (below). The project's own scripts pass on both layouts;
- ``make handoff`` (now ``make handoff-eco``; at commit 1ef6327 on that
  build, 7 minutes) gathers release 1.1's hand-off in
  ``build/cde_slice_eco1/handoff`` with its manifest (13 files, naming
  commit 1ef6327; both view checks pass, every register timed in shift
  mode), and ``make handoff-release`` still gathers release 1.0's;
- the rebuilt release 1.0 database equals release 1.0's manifest.

Release 1.1 is therefore not signed off by the release bars. ``signoff run
signoff/cde_slice_eco1.toml --release`` on the same build (at commit
1ef6327, 16 minutes) passes 29 checks, faults 8 of 8 and record 21 of 21,
and fails equiv alone, since the release bars allow nothing open. The
sign-off's equiv check leaves the next states of 149 product registers of
four twiddle multipliers undecided: the ECO keeps release 1.0's
multipliers, and the resynthesis of the patched RTL builds them another
way. A resynthesis told to build its operators as release 1.0's synthesis
did gave the same netlist, and the check was run again with signoff 1.6d,
with the same result (run record 13, ``tools/README.rst``), once more in
run record 14 (149 in 661 s), and again in run record 16 (149 in 1,058 s).
The equivalence checker proves the ECO's netlist equal to that
resynthesis register by register in 14 s (``make eco-equiv-layout``), and
the resynthesis equal to the patched RTL (``make eco-equiv-rtl``). These
two proofs (``make eco-equiv``) stand in for the check, and the
sign-off's rtl check passes on the ECO's netlist against the patched RTL.
The row stands in ``signoff/pending``.

Contents
--------

``make handoff-eco`` gathers the same files as for release 1.0 from the
ECO's database in ``build/cde_slice_eco1/handoff``, with its ``MANIFEST``.
The leakage file gives release 1.0's and release 1.1's final layouts at TT
and SS. The shift SDCs are written with a run-time copy of the kit's
sequential Liberty whose clock gates pass the clock while ``scan_en`` is
held, so their arrivals count from every register (design review F-1).
``make handoff-release`` still gathers release 1.0's hand-off.

Figures
-------

The figures come from the clean run of run record 13; the clean run of
commit 6cc1824 gave the same figures and the same ECO layout byte for byte
(run record 14). Every other target of release 1.0's table (below) holds
for release 1.1 as for 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - source
   * - setup at SS, functional (888.9 ps)
     - +13.9 ps
     - +13.9 ps
     - sign-off slack
   * - hold at FF, functional
     - +10.6 ps
     - +10.6 ps
     - sign-off slack
   * - setup at SS, scan shift (10 ns)
     - +502.4 ps
     - +395.4 ps (the crossing's maximum delay through the restore's page
       select)
     - sign-off slack
   * - hold at FF, scan shift
     - +10.6 ps
     - +10.6 ps
     - sign-off slack
   * - power on the workload at TT
     - 76.44 mW
     - 76.44 mW, of which the register files 40.5 mW (estimate)
     - sign-off power
   * - static drop, VDD and VSS
     - 2.08%, 2.03%
     - 2.08%, 2.03% (estimate)
     - sign-off ir
   * - Vt mix, RVT / LVT / SLVT
     - 89.31 / 7.24 / 3.46%
     - 89.34 / 7.21 / 3.45%
     - ``checks/vt_mix.py``
   * - leakage at TT, SS
     - 0.6684, 0.8383 mW
     - 0.6684, 0.8384 mW
     - ``make handoff`` leakage report
   * - cells, synthesized / placed
     - 41,981 / 48,010
     - 42,232 (patched RTL) / 48,173
     - sign-off size, placement
   * - cells added, removed, moved
     -
     - 431, 268, 0 (goal: added at most 469)
     - sign-off frozen, goals
   * - nets rerouted
     -
     - 999 (goal: at most 1,083)
     - sign-off frozen, goals
   * - die
     - 190.782 x 89.100 um, 16,998.7 um2
     - as release 1.0
     - sign-off goals
   * - scan chains
     - 7 x 1,360 flops on clk_core, 191 on clk_cfg
     - 7 x 1,360 flops on clk_core, 199 on clk_cfg
     - ``checks/scan_chains.py``, ``make scan-flush``
   * - clk_core skew over every sink at SS
     - 39.9 ps
     - 40.0 ps (limit 44.4 ps)
     - ``checks/clock_tree.tcl``
   * - bench runs, coverage, mutants
     - 7 runs; 99.7% lines, 99.0% branches; 29/30, 18/20
     - 10 runs; 99.7% lines, 99.0% branches; 29/30, 18/20
     - sign-off bench, coverage, mutants
   * - runs with metastable synchronizers
     - 21 of 21
     - 60 of 60 (clk_cfg drifting)
     - ``make test-meta``

Closed and open
---------------

Closed for release 1.1, at commit 1ef6327:

- the restore and the ``out_data`` fix in the specification, the interface
  (with a row for each request that meets a restore) and the integration
  notes, each saying what release 1.0 did;
- the review of the change, E-1 to E-9 in ``doc/design_review.rst``, each
  with its case in the patched bench and passing, and E-10 to E-14 from
  the runs with metastable synchronizers, each fixed in the patch, the
  bench or the interface and passing;
- the patched bench: 10 runs (three new: ``restore``, ``restore_meet``,
  ``restore_flow``), coverage 99.7% of lines and 99.0% of branches, mutants
  29 of 30 and 18 of 20 on the patched RTL (survivors 8, 93 and 103 as in
  1.0, none in changed code);
- ``make test-meta``: both benches with each synchronizer's first stage
  settling late at random (two or three edges a crossing), release 1.1's
  also with late reset synchronizers; 81 runs, in CI;
- the ECO stage, its start check against release 1.0's checksums, the
  frozen check with its exceptions, the ECO's own goals on cells added and
  nets rerouted, and the project's own scripts on the ECO's layout;
- hand-off finding F-1: the hand-off's shift SDCs are written and checked
  with a run-time copy of the kit's sequential Liberty whose clock gates
  pass the clock with ``scan_en`` held, so every register is timed in shift
  mode; the integration notes give the cause and the change a chip team
  makes to its own copy.

Open for release 1.1:

- ``cde_slice_eco1:equiv:registers`` in ``signoff/pending``, a fault of the
  tool (Sign-off above), so the release bars are not met;
- ``meta-release-reset`` in ``signoff/pending``: with late reset
  synchronizers, release 1.0's locked bench sends its first-cycle block one
  edge before the core leaves reset and fails run ``reset`` on 9 of 16
  seeds (``make test-meta-release-reset``, E-13). The interface allows the
  miss; release 1.1's bench waits for the third edge;
- the hand-off check holds shift setup to the sign-off's within 15 ps,
  widened from 10 ps after release 1.1's worst shift path, a long crossing
  net, read 12.2 ps apart on the two extractions (run record 12); on the
  layout of 1ef6327 they are 9.9 ps apart.

Known weaknesses
----------------

None of these is a failing check.

- The metastability model only delays: a first stage keeps the old value
  for one edge or takes the new one, drawn at random. Release 1.1's bench
  runs clk_cfg up to 0.5% fast and at a phase set by the seed, so its edges
  drift over clk_core's; clk_core keeps its period, and release 1.0's
  locked bench keeps both clocks as they are (run record 14).
- The race of E-10 is met by chance, at phases that the drift sets: in 4 of
  the 18 restore runs of ``make test-meta``, and in 24 of 144 on 24 seeds
  (run record 14). No run places the second reset at a chosen phase of the
  acknowledge.

- After a reset of clk_cfg alone with clk_core stopped, ``u_cfg`` starts
  its next request while the stopped core may still see the previous one
  high. A swap written then can complete at the end of the core's old drain
  with the new bins and the old edge taps, and an ``ERR_CLEAR`` of clk_core
  bits held through that reset can be acknowledged with clk_core stopped
  and clear nothing (interface, Requests that meet). Release 2.2 mends
  both in a new layout; this release keeps its layout and the fault.
- ``u_ctrl`` takes the end of a drain as the swap's acknowledge also in a
  cycle in which its synchronized request rises. A drain runs on after its
  request falls, so a request that the core sees rise in the cycle in
  which a withdrawn request's drain ends completes at once, while blocks
  still read the old page. It needs a request withdrawn by a reset of
  clk_cfg alone, and clk_core stopped and run again so that the new rise
  meets that cycle. This
  release's bench has no case for it. Release 2.2 mends it in its layout
  of 53241b1; this release keeps its layout and the fault.

Release 1.0
===========

Release 1.0 is the first hand-off of ``cde_slice``, the hybrid
chromatic-dispersion equalizer slice, hardened flat on ASAP7 at 1.125 GHz
with ``EDGE_TAPS`` = 4. It is built from commit 6ed6760 and is signed off.
On a clean checkout of that commit, with an empty build folder (run record
11):

- ``make signoff SIGNOFF_ARGS=--record`` gives SIGNOFF PASS (28 checks,
  faults 7 of 7) and the project's own scripts pass;
- ``signoff run signoff/cde_slice.toml --release`` gives SIGNOFF PASS with
  nothing open (29 checks, faults 15 of 15, record 21 of 21);
- ``make handoff`` (now ``make handoff-release``) gathers the hand-off views
  with their manifest, and both view checks pass.

Contents
--------

``make handoff`` on that commit (``make handoff-release`` now) gathers
these files in ``build/cde_slice/handoff``, with a ``MANIFEST`` of their
SHA-256 sums and the commit:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``cde_slice.gds``
     - layout; the five register files are empty cells of their names
   * - ``cde_slice.lef``
     - abstract, 190.782 x 89.100 um
   * - ``cde_slice.v``
     - final netlist
   * - ``cde_slice_SS.lib``, ``cde_slice_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF
   * - ``cde_slice_SS.spef``, ``cde_slice_FF.spef``
     - extracted parasitics
   * - ``cde_slice_func_SS.sdc``, ``cde_slice_func_FF.sdc``,
       ``cde_slice_shift_SS.sdc``, ``cde_slice_shift_FF.sdc``
     - constraints by mode and corner, standing alone
   * - ``cde_slice_vt_mix.txt``
     - threshold mix of the standard cells
   * - ``cde_slice_leakage.txt``
     - leakage at TT and SS before and after the return to RVT

The documents that go with it are the specification (``doc/cde_slice.rst``),
the interface (``doc/interface.rst``), the integration notes
(``doc/integration.rst``) and the design review (``doc/design_review.rst``).

Targets and results
-------------------

The figures come from the release run on a clean checkout of commit
6ed6760 (``runs/signoff.csv``, run record 11) unless a row names another
source. Figures that touch the register files rest on their typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - clk_core setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty
     - slack >= 0 at 888.9 ps
     - +13.9 ps
     - sign-off slack, func
   * - hold at SS, TT and FF, 8 ps uncertainty
     - slack >= 0
     - +10.6 ps (FF), +31.8 ps (SS)
     - sign-off slack
   * - clk_cfg at 5 ns, 150 ps uncertainty
     - slack >= 0
     - met
     - sign-off slack
   * - scan shift at 10 ns, both clocks
     - slack >= 0
     - setup +502.4 ps, hold +10.6 ps
     - sign-off slack, shift
   * - input delay 355 ps, output delay 400 ps, config 2.5 ns, from the
       mean clock arrival
     - port budgets
     - met; port registers within 30.8 ps of the mean
     - sign-off sdc, slack, clocks
   * - latency, first input beat to first output beat
     - <= 130 cycles
     - 115 cycles
     - bench, workload run
   * - new samples a 16-cycle block
     - >= 48 - E = 44
     - 44 (2.75 a cycle, 3.09 GS/s; ``EDGE_TAPS`` = 4)
     - bench, workload run
   * - edge taps
     - 2 to 4
     - 4
     - bench, ID register
   * - static IR drop per rail, 3 mW per 128x64 and 2 mW per 64x64 file
     - <= 3%
     - 2.08% VDD, 2.03% VSS (estimate: typical-only file views)
     - sign-off ir
   * - SLVT share of cells
     - <= 35%
     - 3.46% (LVT 7.24%)
     - ``checks/vt_mix.py`` on the final layout
   * - RVT share of cells
     - >= 30%
     - 89.31%
     - ``checks/vt_mix.py``
   * - leakage at TT, before and after the return to RVT
     - on record
     - 0.688 mW before, 0.668 mW after (standard cells 0.043 and
       0.024 mW); at SS 0.965 and 0.838 mW
     - ``make leakage``; sign-off power gives 0.668 mW after
   * - signals on M1 to M7, power on M8 and M9
     -
     - met
     - sign-off routing
   * - DRC, LVS
     - no marker beyond a stock block's
     - pass; DRC in 168 of the 180 windows over 27 draws
     - sign-off drc, lvs
   * - cells
     - about 42,000 at four edge taps, ceiling 84,000 (52,000 was an early
       estimate)
     - 41,981 synthesized, 48,010 placed
     - sign-off size, placement
   * - die area, outline frozen at RTL freeze
     - <= 17,000 um2
     - 16,998.7 um2 (190.782 x 89.100 um)
     - sign-off goals
   * - utilization at the floorplan
     - 53%
     - 52.9% (56.9% routed)
     - ``checks/utilization.py``, sign-off placement
   * - outline
     - about 2.2:1, long edge south
     - core 186.5 x 84.8 um (2.20:1), die 190.8 x 89.1 um
     - floorplan report
   * - full scan, 8 chains
     - chains 0 to 6 within 5%
     - 1,360 flops x 7 on clk_core (0.0% apart), 191 on clk_cfg
     - ``checks/scan_chains.py``, ``make scan-flush``
   * - clock trees
     - built, balanced
     - clk_core 315 to 355 ps at SS over every sink (39.9 ps), clk_cfg
       registers 8.0 ps apart
     - ``checks/clock_tree.tcl``
   * - power on the workload at TT
     -
     - 76.4 mW (register files 40.5, estimate)
     - sign-off power

Cells by unit
-------------

Synthesis at 888.889 ps, SS, ``EDGE_TAPS`` = 4, against the early estimate.
The 52,000 cells of the requirements were an early estimate: the full
design at the largest edge-tap count is about 42,000 cells, with nothing
padded or cut, and the specification's limits now carry that size (ceiling
84,000). ``EDGE_TAPS`` was set to 4 because the first synthesis gave 38,378
cells at two edge taps and 41,986 at four, nearer the estimate (run record
01).

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - cells
   * - ``u_fft``
     - 15,000
     - 12,007
   * - ``u_ifft``
     - 15,000
     - 12,374
   * - ``u_cmul``
     - 5,000
     - 4,140
   * - ``u_td``
     - 8,000 at four taps
     - 8,974
   * - ``u_iro``
     - 2,000
     - 948
   * - ``u_oro``
     - 2,500
     - 1,068
   * - ``u_hist``
     - 1,000
     - 397
   * - ``u_sum``
     - 1,000
     - 690
   * - ``u_cfg``
     - 1,500
     - 566
   * - ``u_in``, ``u_ctrl``, top
     - 5,000
     - 817
   * - total
     - 52,000
     - 41,986

RTL freeze
----------

The RTL is frozen at commit 6a47b06: ``EDGE_TAPS`` = 4, 41,981 synthesized
cells, core 186.462 x 84.780 um at (2.16, 2.16) in a die of 190.782 x
89.100 um, 52.9% utilization at the floorplan (56.9% routed). A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

Timing margin left for later changes
------------------------------------

The signed-off layout leaves +13.9 ps of setup at SS and +10.6 ps of hold
at FF in functional mode, and +502.4 ps of setup and +10.6 ps of hold in
shift mode (sign-off slack). The return to RVT spent every path's slack
above the flow's margin: on the flow's own extraction the hundred worst
setup endpoints at SS lie between +10.0 and +11.4 ps, 31 of them in
``u_fft``, 30 in ``u_td``, 24 in ``u_ifft``, 13 in ``u_cmul`` and 2 in
``u_sum`` (``make margin``). The recovery stage swaps a cell to RVT only
with ``setup_margin`` + ``recover_slack_guard`` (10 + 10 ps) of setup slack
and keeps a swap only while setup stays at or above ``setup_margin`` and
hold at ``hold_margin`` (10 ps each, ``flow/settings.tcl``). An ECO that
needs more room can rerun that stage from ``5_route.odb`` with a larger
``setup_margin``, for more leakage. The integration notes give the same
figures.

Closed and open
---------------

Closed, at commit 6ed6760:

- specification (``doc/cde_slice.rst``), interface (``doc/interface.rst``),
  integration notes, release note, design review table
  (``doc/design_review.rst``: DR-1 to DR-12, R2-1, R2-2 and the hand-off
  review H-1 to H-11, every finding covered and passing);
- reference model and its 29 self-tests;
- RTL of every unit, unit benches, the top-level bench (7 runs, both
  edge-tap counts), the clock-gating run, coverage over 90%, mutants 29 of
  30 and 18 of 20;
- constraints for ``func`` and ``shift``; synthesis, floorplan, scan, clock
  trees, routing, the return to RVT, GDS and the hand-off views with their
  two checks (``make views-qa``, ``make handoff-sdc-qa``);
- the whole sign-off with the release bars, its faults check over every
  own check, and the project's own scripts.

Open: nothing in the pending list.

Known weaknesses
----------------

None of these is a failing check.

- Three mutants survive the sign-off's mutants check. Survivor 8 is proved
  unable to change any output. Survivors 93 and 103 (``u_td``'s pipeline
  clock gate held open) changed no output in any bench run, which is
  argued but not proved (an equivalence run ended with no answer), and they
  fail the project's clock-gating run. The sign-off cannot count that run,
  since its bench may not look inside the design (run record 02).
- The turn gate of ``u_iro`` follows its frame rule and clocks 320
  registers for 12 of its 32 open cycles with no data when no block follows
  (power only; the RTL is frozen).
- The register files have typical-only timing views, so their paths, power
  and the drop are estimates. The drop analysis adds the specification's 2
  and 3 mW for each file to the file's own Liberty power, so the files
  count 40.5 mW where those figures alone give 12 mW; the drop meets 3% on
  the larger figure.
- The layout's timer, with ``scan_en`` held by case analysis, timed one
  twiddle path 15.7 ps slower than the sign-off's timer; the flow's stages
  and the timing models are timed with ``scan_en`` free, where the two
  agree.
- The shift SDCs handed off with release 1.0 were written with the kit's
  sequential Liberty, whose clock gates pass no clock in OpenSTA with
  ``SE`` held at 1, so their arrivals come from the 471 ungated registers
  (up to 6.3 ps from the project's constraints). A chip team deletes one
  ``when`` in each clock gate of its own copy for shift mode (integration
  notes); make now writes and checks the shift files with such a copy
  (F-1).
- The mutation and coverage checks run the RTL, the gate simulations the
  bench's seven runs without delays, and the clock-gating run the RTL with
  one seed.

- After a reset of clk_cfg alone with clk_core stopped, ``u_cfg`` starts
  its next request while the stopped core may still see the previous one
  high. A swap written then can complete at the end of the core's old drain
  with the new bins and the old edge taps, and an ``ERR_CLEAR`` of clk_core
  bits held through that reset can be acknowledged with clk_core stopped
  and clear nothing (interface, Requests that meet). Release 2.2 mends
  both in a new layout; this release keeps its layout and the fault.
- ``u_ctrl`` takes the end of a drain as the swap's acknowledge also in a
  cycle in which its synchronized request rises. A drain runs on after its
  request falls, so a request that the core sees rise in the cycle in
  which a withdrawn request's drain ends completes at once, while blocks
  still read the old page. It needs a request withdrawn by a reset of
  clk_cfg alone, and clk_core stopped and run again so that the new rise
  meets that cycle. This
  release's bench has no case for it. Release 2.2 mends it in its layout
  of 53241b1; this release keeps its layout and the fault.

Limits of the release
---------------------

The figures that rest on the register files' typical-only views (their
paths, the power and the drop) are estimates. What the sign-off does not
analyse is listed below (Not analysed) and in the integration notes (Not
analysed). The known weaknesses are listed above.

Not analysed
============

For release 2.0 as for 1.0, except DRC: each sign-off run of the grade's
layout draws 36 of the die's 180 windows (run record 15). The further draws
of run record 16 covered all 180 windows of release 2.0's layout in 40
draws, and all 180 of release 2.1's in 18.

For release 1.1 as for 1.0, except DRC: on the ECO's layout the release
run's draw and 80 more (``--seed`` 1 to 80) passed and together covered all
180 windows of the die (run records 13 and 14).

For release 1.0:

- crosstalk (signal-integrity) delay and noise: no timer here models
  coupling, and the kit's libraries carry no noise data;
- current density (electromigration): the kit gives no current limits; the
  largest strap currents are in run record 07;
- dynamic voltage drop: only the static drop is analysed;
- the drop with other feed points than those in ``signoff/cde_slice.toml``:
  bumps 43.2 um apart on each rail, in two staggered rows, three feed
  points a bump (integration notes, Power and supply grid);
- the register files at SS and FF: they have typical views only;
- DRC over the whole die: the sign-off judges 36 of its 180 windows. On the
  release layout, 26 more draws of the drc check (``--seed`` 1 to 26)
  passed too. Together they covered 168 windows, and 12 were never checked
  (run record 11);
- metal fill and density;
- stuck-at test coverage: no ATPG was run, only the chains' shift;
- timed gate-level simulation;
- a full proof in the sign-off's own RTL comparison, where 1,663 of 30,251
  compare points rest on 20,000 random cycles (the project's equivalence
  proof covers the whole netlist).

Continuous integration
======================

CI (``.ci/run``) runs the steps of ``make test`` and counts them. It makes
the three patched copies first, then runs seven lanes side by side (``make
test-lanes`` prints them, one line a lane), each lane's steps one after
another; steps that build the same files share a lane, and every step's
log is printed afterwards with its verdict and time. CI fails when the
lanes and the preparation are not exactly the steps of ``make test`` (seen
to fail with a step left out of the lanes), and when any step fails (seen
with a step that does not exist).

It runs the model's self-tests, the unit benches, the sign-off's lock,
design, bench, coverage and mutants checks for release 1.0 and for release
1.1's patched copy, the project's own bench at two edge taps, the
clock-gating run at both edge-tap counts, the benches with metastable
synchronizers (``make test-meta-release``, ``make test-meta-eco``), the
flow through global placement with its checks, the equivalence proof of
that netlist, the scan flush, the four-state reset check and ``signoff run
--early`` on the placed layout. For the 1.25 GHz grade it adds its flow
through global placement with the floorplan and scan checks, the
equivalence proof of that netlist and ``--early`` on its placed layout. The
grade's RTL and bench are release 1.1's patched copy, whose bench, coverage
and mutants the ECO's step already runs, so CI does not run them twice;
for the same reason the grade's lock and design run (``make
test-signoff-grade``) is left out, since release 1.1's configuration runs
them with its bench, coverage and mutants on the same RTL and bench. For
release 2.1 it adds the sign-off's lock and design checks on its
configuration (``make test-signoff-eco2``) and its patched bench with the
mutants of the new lines (``make test-eco2``: the vectors against their
generator, every bench run, then each mutant). For release 2.2 it makes
the fourth patched copy (``lp-src``) and adds the sign-off's lock and
design checks on its configuration (``make test-signoff-lp``), the
clock-gating checker on all 31 gates in every run of its bench (``make
test-gating-lp``), the 40 mutants of its ten new enables (``make
test-lp-mutants``, whose first step runs every run of the bench on the
unmutated design), and its flow through global placement with the
floorplan check, the equivalence proof and ``--early`` (lane 8), and the
directed check of its handshakes with exact synchronizers (``make
test-handshake-lp-exact``, lane 5), and its bench's run ``cfg_reset`` at
clk_core periods of 800 and 888.9 ps at both edge-tap counts (``make
test-lp-cfg-reset``, lane 3). No run of an earlier release is
dropped for release 2.2: each runs a different RTL or bench. Nine lanes in
all (``test.mk``).

CI's time. Run one step after another, CI took 1952 s on f913e9b (over the
20 minutes that release 2.1 allows), and 2462 s on a clean clone of f913e9b
beside a clean-checkout ``make signoff`` (the metastable benches alone
640 s, three C++ builds). In lanes, with the metastable and edge-tap
benches built at -O0 and eco-reset reusing eco's binary, ``.ci/run`` on a
clean clone of b535e22 with an empty HOME passed 23 of 23 steps in 792 s
(13 min 12 s; 97 min of CPU), beside the same clean ``make signoff`` and
DRC window probes; its longest lanes were release 1.1's sign-off bench and
mutants (783 s) and release 2.1's mutants with the unit benches (790 s). On
a clean clone of 827c5c1, beside release 2.1's release run, it passed 23 of
23 in 511 s (8 min 31 s; 83 min of CPU), and alone on a clean clone of
fb380fe in 408 s (6 min 48 s; 90 min of CPU). All of these are in run
record 16. With release 2.2's steps, ``.ci/run`` on a clean clone of
f17a212 with an empty HOME passed 31 of 31 in 329 s (5 min 29 s; 58 min
of CPU), beside release 1.0's sign-off of a clean ``make signoff``; with
the four-state check of the register-file clocks and its self-test in
lane 8, on a clean clone of a7bad46 alone, 33 of 33 in 534 s (8 min 54 s;
run record 17, CI); with the directed check of the handshakes in lane 5,
on a clean clone of 1cadb48 with an empty HOME,
34 of 34 in 471 s (7 min 51 s, beside DRC draws; run record 18, CI); with
``test-lp-cfg-reset`` in lane 3, on a clean clone of 016013b with an empty
HOME, 35 of 35 in 480 s (8 min 0 s, beside DRC draws; run record 19,
CI).

``make signoff`` rebuilds release 1.0's layout from synthesis to GDS (about
6 minutes) and the views, runs the whole sign-off (about 11 minutes at 10
cores with its faults check, 16 with the release bars) and then the
project's own scripts on the final layout (``make own-checks``). It then
does the same for release 1.1: the patched copy and its synthesis, the ECO
stage on release 1.0's final database (about a minute), the ECO's views,
the sign-off of ``signoff/cde_slice_eco1.toml`` and the own scripts on the
ECO's layout (``make eco-own-checks``). Next it builds the 1.25 GHz grade
from its patched copy to GDS (about 6 minutes) and its views, signs off
``signoff/cde_slice_1g25.toml`` and runs the own scripts and the spare-cell
check on its layout (``make grade-signoff``). Then release 2.1: the start
held to release 2.0's checksums, the patched copy and its synthesis, the
change in metal on release 2.0's database (about 3 minutes), its GDS and
views, the sign-off of ``signoff/cde_slice_1g25_eco2.toml`` and the own
scripts on its layout (``make eco2-signoff``). Last, release 2.2: the
start held to release 2.0's final layout, the patched copy, its synthesis
by units and its layout to GDS in release 2.0's die, its views, the
sign-off of ``signoff/cde_slice_1g25_lp.toml`` and the own scripts on its
layout (``make lp-signoff``). With ``SIGNOFF_JOBS=2`` (the default),
releases 1.1 and 2.0 run side by side once release 1.0 is signed off, and
releases 2.1 and 2.2 once release 2.0 is; each release's steps run one
after another in its own build folder.
