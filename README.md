# cde_slice

`cde_slice` is the hybrid chromatic-dispersion equalizer slice of a 400G
coherent metro DSP. It takes overlapped 64-sample blocks of 8-bit complex
samples, four a cycle, and applies a 21-tap dispersion filter. A 64-point
FFT, a per-bin complex multiply and a 64-point IFFT give the central 17
taps, and a four-lane time-domain FIR gives the four edge taps. Each block
returns 44 new 8-bit samples, bit-exact against the model in `model/`. The
slice is hardened flat on ASAP7 at 1.125 GHz with five two-port register
files.

A second speed grade, release 2.0, runs clk_core at 1.25 GHz in the same
outline and pins. Release 2.1 adds an output saturation flag to it
(`STATUS` bit 8, `ERR_SAT`) as a metal-only change with its spare cells.

![cde_slice at 1.25 GHz, routed](doc/img/cde_slice_1g25_final.png)

The routed layout of the 1.25 GHz grade (release 2.0). The register files
stand in a row above the south port strip, and the coefficient file sits on
the north edge between the FFT (west half) and the IFFT (east half), as in
release 1.0. Releases 1.0 and 1.1's layouts, their placement and the
congestion maps are in `doc/img/`.

## Release 2.1

Release 2.1 is release 2.0 with `ERR_SAT`: `STATUS` bit 8, set by an output
block that the slice drives with a saturated sample (its rounded sum above
127 or below -128), cleared by `ERR_CLEAR` bit 8 under the rules of
`ERR_ABORT` and `ERR_STRAY`, and `ID` revision 2 (interface, Output
saturation). Data, latency (115 cycles), throughput and every other
register stay as in release 2.0. The 1.125 GHz releases do not take it.

It is a change in metal on release 2.0's final layout: 71 of the 480 spare
cells rewired and 7 flop pins moved; no cell added, removed, moved or
resized, fill included, so the masks below metal 1 are reused. `eco2.mk`
makes it: release 1.1's patches and `eco/eco2/rtl.patch` and `tb.patch`
applied to a copy; the copy synthesized by units with release 2.0's port
times, in which every unit but `u_sum`, `u_oro`, `u_ctrl` and `u_cfg` comes
out cell for cell as in release 2.0; the change of `eco/eco2/change.txt`
drawn on release 2.0's database, which `make eco2-start-check` holds to
`eco/release_2.0.manifest` (`flow/eco2`: spare assignment, rewiring,
routing of the touched nets, extraction). Run record 16 has the attempts
and the figures.

Signed off on a clean checkout of f913e9b with an empty build folder (run
record 16, The clean run): `make signoff SIGNOFF_ARGS=--record` rebuilt all
four releases and gave SIGNOFF PASS on `signoff/cde_slice.toml`,
`signoff/cde_slice_1g25.toml` and `signoff/cde_slice_1g25_eco2.toml` (29
checks; lock is not applicable in a clean clone), release 1.1's
configuration OPEN as before on its pending equivalence row, and every own
script passed on all four layouts; `make eco-start-check` and `make
eco2-start-check` found releases 1.0 and 2.0 rebuilt equal to their
manifests, and the recorded `runs/signoff.csv` is byte for byte the
committed one. `[frozen]` finds 0 changes to the base layers, ports, pins,
pin order, outline and the shapes on vias 7 and 8 and metals 8 and 9; the
sign-off's equiv decides every register against the synthesis by units of
the patched RTL. `signoff run signoff/cde_slice_1g25_eco2.toml --release` on
the working build with this tree's configuration (two planted faults mended,
run record 16, The release run) gave SIGNOFF PASS (31 checks passed, faults
7 of 7, record 21 of 21, nothing pending, 21 min 12 s at 12 cores). `make
handoff-eco2` on the clean clone built release 2.1's hand-off, 16 files and
its manifest (`runs/16_handoff_release_2_1.manifest`).

| figure | release 2.0 | release 2.1 | source |
|---|---|---|---|
| setup at SS, TT, FF, functional | +13.6, +182.7, +238.9 ps | +13.1, +233.3, +281.0 ps | sign-off slack |
| hold at FF, SS, TT, functional | +8.0, +29.0, +18.2 ps | +8.0, +28.2, +18.2 ps | sign-off slack |
| setup at SS, scan shift (10 ns) | +318.0 ps | +318.0 ps | sign-off slack |
| `out_*` setup at SS | +77.3 ps | +76.9 ps | sign-off slack |
| the change's path into `pend_sat`, setup at SS | | +5.8 ps (flow extraction) | `reports/timing_after.txt` |
| power on the workload at TT | 88.1 mW | 88.12 mW | sign-off power |
| static drop, VDD and VSS | 2.34%, 2.28% | 2.34%, 2.28% | sign-off ir |
| Vt mix final, RVT / LVT / SLVT | 87.33 / 8.57 / 4.10% | 87.33 / 8.57 / 4.10% (no cell changed) | `checks/vt_mix.py` |
| leakage at TT, SS | 0.6764, 0.8928 mW | 0.6764, 0.8928 mW (the same cells; the report does not weigh input states) | `make eco2-leakage` |
| wire length | 224,878 um | 226,948 um | sign-off record |
| cells added, removed, moved, resized | | 0, 0, 0, 0 | sign-off frozen |
| nets changed | | 173 rerouted (sign-off), 71 new | sign-off frozen, `reports/compare.txt` |
| spare cells used, left | 0, 480 | 71 (7 SDFH, 14 AO22, 17 NAND2, 23 NOR2, 10 INV), 409 | `checks/spares.py --used` |
| spare clusters used | | 12 of 24: sum0 14, fft7 13, fft5 9, td2 8, cmul0 7, ifft2 5, fft6 4, td0 4, ifft4 3, cmul1 2, fft2 1, td1 1 | `reports/assign.txt` |
| masks that change | | metals 1 to 7, vias 1 to 6 | sign-off frozen |
| clk_core spread over every sink at SS | 29.2 ps | 29.3 ps (limit 40.0 ps; insertion 307.0 to 336.3 ps) | `checks/clock_tree.tcl` |
| DRC windows drawn | 180 of 180 (40 draws, all pass) | 180 of 180 (18 draws, all pass; seeds chosen by the windows they draw) | `tools/drc_windows.py`, run record 16 |

Masks. The change's own wires lie on metal 1 to 4, but the detailed router
moved three neighbouring nets and one touched net onto metal 5 to 7 at five
places, so metals 1 to 7 and vias 1 to 6 change; vias 7 and 8, metals 8 and
9 and the base layers are release 2.0's (`[frozen]` in
`signoff/cde_slice_1g25_eco2.toml`). The integration notes give them.

Closed for release 2.1:
- the function and its bench: the model gives each block's saturation; the
  patched bench judges every `STATUS` read's bit 8 against the events, with
  a run `err_sat` (blocks that saturate and blocks that do not, saturation
  in discarded samples only, the clear in the event's own cycle, clears in
  traffic, a reset of each clock alone with the flag set, `ID` 0xCE24);
  the sign-off's bench, coverage (lines 100%, branches 99.5%) and mutants
  pass; `make test-eco2-mutants` kills 50 of the 51 mutants of the new
  lines, the 51st argued equivalent (a dropped block's record loading
  `pend_sat`, which no read uses);
- the review M-1 to M-14 in `doc/design_review.rst`, each with its fix and
  run;
- equivalence: the sign-off's `equiv` decides every register of the ECO's
  netlist against the synthesis by units of the patched RTL; eqcheck proves
  the synthesis equal to the RTL and the layout's netlist equal to the
  synthesis register by register (`make eco2-equiv`);
- the metal-only rule and the boundary, by the sign-off's `[frozen]` check
  started at release 2.0's final layout;
- the crossing of `core_err[2]` through a two-flop synchronizer and the
  third clear-mask bit in the qualified crossing, named by their spare
  instances in the configuration;
- DRC on every window of both grade layouts: release 2.0's 180 of 180 in
  40 draws, release 2.1's 180 of 180 in 18 draws, every draw passing (run record
  16, DRC windows);
- the clean-checkout `make signoff` of all four releases, the hand-off of
  release 2.0 (`make handoff`, whose netlist and fast SPEF are the files
  that `eco/release_2.0.manifest` holds), release 2.1's hand-off and its
  release run, and CI within 20 minutes in lanes (792 s and 511 s, Building
  and testing).

Open for release 2.1:
- nothing that a check judges; the weaknesses below stand;
- the pending list holds no row of release 2.1's configuration: no item of
  it stands as a tool fault. Release 1.1's equivalence row stays (tried
  again with signoff 1.6d in the clean run: 149 registers undecided).

Known weaknesses of release 2.1, none of them a failing check:
- setup at SS on the change's path into `pend_sat` ends +5.8 ps from the
  period on the flow's extraction: 7 spare gates after the saturation
  logic, and that flop's leaf arrives 38 ps before the launch's;
- `out_valid`'s output slack falls, since the event reads the net that
  drives its port buffer (its register's own output net reaches metal 6);
- the 7 spare flops stay off every scan chain, so the scan test reaches no
  fault in them or in the saturation OR behind them (integration notes);
- the taps were found by random simulation (`flow/eco2/taps.py`) and the
  change screened the same way before layout; the proofs are the
  equivalence checks of the finished layout;
- the pend flag can be loaded from a dropped block's record, which no read
  then uses (the one surviving mutant).
- a changed gate in release 2.1's layout netlist (the change's own NOR2
  turned OR2, or u_ifft's first AND2) makes eqcheck give no answer ("data
  differs, with registers that no name pairs") rather than "not
  equivalent"; `make eco2-equiv-layout` fails on it either way, and the
  unchanged netlist is proved register by register. Why the pairing falls
  back is not analysed (run record 16, The release run).

## Release 2.0

Release 2.0 is the 1.25 GHz grade of the slice: release 1.1's RTL and bench
laid out afresh with clk_core at 800 ps in release 1.0's die, pins and
register-file places, so that the chip can place either grade in the same
slot. It is signed off. Its layout and `make signoff` were run on a clean
checkout of commit 0f4760c. Commit f53276b names the proof's stage files
one by one in the equivalence faults of releases 1.0 and 2.0, so that the
sign-off's copies of a build of over 3 GB hold them, and the release runs
were made on it in the same build; the commits after it change documents
only (run record 15).

`grade.mk` makes it: the locked patches of release 1.1 applied to a copy of
the RTL and bench, no patch of the grade's own (no placed path needed one),
synthesis by units (`SYNTH_HIERARCHY=units`), 480 spare cells, release 1.0's
core, and clk_core's period of 800 ps for the constraints, which take it
from `CDE_CORE_PERIOD_PS` (888.889 ps when unset). The grade's own flow
setting is one: its tree builder limits the slew at register clock pins to
30 ps (`grade/1g25/flow_settings.tcl`), which took the spread of clk_core
over every sink from 41.6 to 29.2 ps (design review G-2).

On a clean checkout of 0f4760c with an empty build folder, and f53276b for
the release runs (run record 15):
- `make signoff SIGNOFF_ARGS=--record` rebuilds and signs off all three:
  SIGNOFF PASS on `signoff/cde_slice.toml` (release 1.0), SIGNOFF OPEN on
  `signoff/cde_slice_eco1.toml` (release 1.1, equiv alone, as before) and
  SIGNOFF PASS on `signoff/cde_slice_1g25.toml` (31 checks); the project's
  own scripts pass on all three layouts, and `runs/signoff.csv` comes out
  equal to the committed one;
- `signoff run signoff/cde_slice_1g25.toml --release` gives SIGNOFF PASS;
- `make handoff` gathers the grade's hand-off in
  `build/cde_slice_1g25/handoff` with its manifest; `make handoff-eco` and
  `make handoff-release` still gather release 1.1's and 1.0's;
- the rebuilt release 1.0 database equals release 1.0's manifest (`make
  eco-start-check`).

| figure | release 1.0 (1.125 GHz) | release 2.0 (1.25 GHz) | source |
|---|---|---|---|
| setup at SS, functional | +13.9 ps at 888.9 ps | +13.6 ps at 800 ps | sign-off slack |
| setup at TT, FF, functional | +249.3, +318.7 ps | +182.7, +238.9 ps | sign-off slack |
| hold at FF, SS, TT, functional | +10.6, +31.8, +18.9 ps | +8.0, +29.0, +18.2 ps | sign-off slack |
| setup at SS, scan shift (10 ns) | +502.4 ps | +318.0 ps | sign-off slack |
| hold at FF, scan shift | +10.6 ps | +8.0 ps | sign-off slack |
| `out_*` setup at SS | | +77.3 ps | sign-off slack |
| power on the workload at TT | 76.4 mW (register files 40.5, clock 5.1) | 88.1 mW (register files 44.9, clock 7.9) | sign-off power |
| static drop, VDD and VSS | 2.08%, 2.03% | 2.34%, 2.28% (files at 3.333 and 2.222 mW) | sign-off ir (estimate) |
| Vt mix routed, RVT / LVT / SLVT | 75.35 / 16.50 / 8.15% | 70.37 / 19.22 / 10.42% | `checks/vt_mix.py` on `5_route.def` |
| Vt mix final, RVT / LVT / SLVT | 89.31 / 7.24 / 3.46% | 87.33 / 8.57 / 4.10% | `checks/vt_mix.py` |
| leakage at TT, before and after the return to RVT | 0.688, 0.668 mW | 0.706, 0.676 mW | `make leakage`, hand-off |
| leakage at SS, before and after | 0.965, 0.838 mW | 1.086, 0.893 mW | `make leakage`, hand-off |
| cells synthesized / placed | 41,981 / 48,010 | 44,686 / 52,765 (480 spares, 144 ties) | sign-off size, placement |
| cell area, utilization routed | 7,655.6 um2, 56.9% | 8,193.3 um2, 60.3% | sign-off placement |
| utilization at the floorplan | 52.9% | 54.2% (window 53 to 62%) | `checks/utilization.py` |
| hold buffers | 2,164 | 2,056 | final netlist |
| clk_core insertion at SS, mean (earliest to latest) | 325.8 ps (315.4 to 355.3) | 313.9 ps (307.0 to 336.2) | `checks/clock_tree.tcl` |
| clk_core spread over every sink at SS | 39.9 ps | 29.2 ps (limit 40.0 ps, 5% of the period) | `checks/clock_tree.tcl` |
| port registers from the mean, SS | 30.8 ps | 8.9 ps | sign-off clocks |
| clock slew, worst register pin at TT | 26.1 ps | 17.0 ps | sign-off clocks |
| wire length | 216,953 um | 224,878 um | sign-off record |
| scan chains | 7 x 1,360 on clk_core, 191 on clk_cfg | 1,366 to 1,367 x 7, 199; 48 spare flops on none | `checks/scan_chains.py`, `make scan-flush` |

Stable synthesis. With synthesis by units, a resynthesis with `ID`'s
revision field one higher changes `u_cfg` alone: every other unit and the
top come out cell for cell as before (`make grade-synth-trial`). Against
the flat synthesis of releases 1.0 and 1.1 on the same RTL it costs 1,779
synthesized cells (4.1%), 39 placed cells (0.1%) and 9.3 ps of placed setup
slack at SS (+24.1 against +33.4 ps, `make grade-units-slack`).

Spare cells. 24 clusters of 20 RVT cells (inverters, NAND2, NOR2, AO22 as
multiplexers, buffers and scan flops) near the transforms, the multiplier,
the FIR and the output end, inputs tied low, outputs free
(`checks/spares.py`). The integration notes say where they are and how a
metal-only change uses them. No sign-off check needs an entry for them:
structure, constrained, equiv and crossings pass with them in.

Closed for release 2.0:
- the grade's budgets in the specification (1.25 GHz grade) before its
  first placement, and its results beside them;
- the review of the budgets, G-1 to G-9 in `doc/design_review.rst`, each
  with its run or test and passing;
- the sign-off, with the release bars, and every own script on the final
  layout: equivalence with the RTL, scan flush (18 of 18), the four-state
  reset check (38 of 38), Vt mix, utilization, floorplan, scan chains,
  clock tree, views, hand-off SDCs and spares;
- the drop-in boundary: ports, pins, pin order and outline held to release
  1.0's final layout by the sign-off's `[frozen]` check (0 changes);
- `make test-meta-grade`: release 1.1's bench at 800 ps with metastable
  synchronizers and a drifting clk_cfg, 60 runs pass (not in CI).

Open for release 2.0: nothing in the pending list.

Known weaknesses of release 2.0, none of them a failing check:
- hold at FF ends at +8.0 ps in the sign-off, +9.0 ps on the flow's
  extraction, under the flow's aim of 10 ps: the return to RVT keeps hold
  where routing left it;
- the spare flops' clocks are tied: a change that uses one joins it to a
  leaf of the tree with an arrival, skew and hold that nothing budgeted;
- the spares were counted as 1% of release 1.0's 48,010 placed cells; they
  are 0.91% of the grade's 52,765;
- utilization routed is 60.3%, 1.7 points under the top of the grade's
  window, so a later change has less room than one to release 1.0;
- the restore's bound at 800 ps holds with no clk_core edge to spare
  (G-1); the crossings' wire budgets in that count are argued, not
  simulated;
- chains 0 and 1 of the grade invert the data and release 1.0's do not, so
  test programs differ between the grades (integration notes);
- `checks/synth_units.py` compares units by cell names and connections; a
  renumbering of the top's nets alone would make it fail where the units
  are the same. `synth_borders.txt` is written but no run reads it back.
  (Release 2.1 mends both: the check names the top's unnamed nets by their
  drivers with `--lef`, and release 2.1's synthesis reads the borders.)

The bench, coverage and mutants of the grade's RTL and bench are those of
release 1.1: `make test-signoff-eco` runs them in CI on the same patched
copy, and the grade's CI steps run its lock and design checks. Its full
sign-off runs them again at 800 ps (bench 14 of 14 items, coverage and
mutants pass).


## Release 1.1

Release 1.1 is commit 1ef6327. Its layout and sign-off runs were made on a
clean checkout of commit 39cff3c; the next commit changed documents, the
sign-off record and the names of two ECO targets (run record 13), which no
build stage reads. It is a functional change made as an ECO on the
released layout: after a reset seen by clk_core alone, with a valid page
and no swap pending, the slice sends the active page to the core again with
no host access, and blocks from the 48th clk_core edge after `rst_n` rises
are bit-exact. `STATUS` bit 3 shows the restore, and `ID` bits [7:4] read 1.
It also clears `out_data` at the first edge of a reset (design review E-8),
a fault of release 1.0. Release 1.0 left the output at zero after such a
reset until the host wrote a whole page and swapped.

Release 1.1 was first declared at commit 092d765 (run record 12). Runs of
the benches with metastable synchronizers (`make test-meta`, run record 13)
then found that a second clk_core reset at a restore's acknowledge could
leave `STATUS` bit 3 clear for a cycle while the core had no page (E-10),
together with three faults of the bench and one statement of the interface
(E-11 to E-14). Bit 3 now also shows a loss that is seen and not yet taken
up, and the ECO was made again from its first step. After release 1.1,
the patched bench gained settings for clk_cfg's period and phase, which
`make test-meta` uses so that clk_cfg drifts over clk_core (run record 14);
without them the bench runs as released, and the RTL, the layout and the
hand-off are unchanged. A clean run of commit 6cc1824 (run record 14) gave
the same verdicts and figures, an ECO layout byte for byte that of
39cff3c, and a hand-off manifest naming 6cc1824.

The RTL, the bench and its vectors stay as released. `eco/eco1/rtl.patch`
and `eco/eco1/tb.patch` are applied by make to a copy, the copy is
synthesized by the release's own synthesis, and a scripted stage
(`eco_layout.mk`, `flow/eco/`) brings the changed registers' fan-in cones
into release 1.0's final database, which make rebuilds first and holds to
its released checksums (`eco/release_1.0.manifest`). The ECO added 419
gates and 8 registers, swept 268 gates and moved no start cell. Run records
12 and 13 have the figures and what failed on the way.

On a clean checkout of 39cff3c with an empty build folder (run record 13):
- `make signoff SIGNOFF_ARGS=--record` (33 minutes) rebuilds release 1.0
  and gives SIGNOFF PASS (28 checks, faults 7 of 7) on
  `signoff/cde_slice.toml`, then rebuilds the ECO and gives SIGNOFF OPEN
  (28 checks passed, faults 3 of 3) on `signoff/cde_slice_eco1.toml`:
  every check passes but equiv, which stands open as a fault of the tool
  (below). The project's own scripts pass on both layouts;
- `make handoff` (at commit 1ef6327 on that build, 7 minutes) gathers
  release 1.1's hand-off in `build/cde_slice_eco1/handoff` with its
  manifest (13 files, naming commit 1ef6327; both view checks pass, every
  register timed in shift mode), and `make handoff-release` still gathers
  release 1.0's;
- the rebuilt release 1.0 database equals release 1.0's manifest.

Release 1.1 is therefore not signed off by the release bars:
`signoff run signoff/cde_slice_eco1.toml --release` on the same build (at
commit 1ef6327, 16 minutes) passes 29 checks, faults 8 of 8 and record 21
of 21, and fails equiv alone, since the release bars allow nothing open.
The sign-off's equiv check leaves the next states of 149 product registers of four twiddle multipliers undecided: the
ECO keeps release 1.0's multipliers, and the resynthesis of the patched RTL
builds them another way. A resynthesis told to build its operators as
release 1.0's synthesis did gave the same netlist, and the check was run
again with signoff 1.6d, with the same result (run record 13,
`tools/README.rst`), and once more in run record 14 (149 in 661 s). The equivalence checker proves the ECO's netlist equal to that
resynthesis register by register in 14 s (`make eco-equiv-layout`), and the
resynthesis equal to the patched RTL (`make eco-equiv-rtl`); the sign-off's
rtl check passes on the ECO's netlist against the patched RTL.

| figure | release 1.0 | release 1.1 | source |
|---|---|---|---|
| setup at SS, functional (888.9 ps) | +13.9 ps | +13.9 ps | sign-off slack |
| hold at FF, functional | +10.6 ps | +10.6 ps | sign-off slack |
| setup at SS, scan shift (10 ns) | +502.4 ps | +395.4 ps (the crossing's maximum delay through the restore's page select) | sign-off slack |
| hold at FF, scan shift | +10.6 ps | +10.6 ps | sign-off slack |
| power on the workload at TT | 76.44 mW | 76.44 mW | sign-off power |
| static drop, VDD and VSS | 2.08%, 2.03% | 2.08%, 2.03% (estimate) | sign-off ir |
| Vt mix, RVT / LVT / SLVT | 89.31 / 7.24 / 3.46% | 89.34 / 7.21 / 3.45% | `checks/vt_mix.py` |
| leakage at TT, SS | 0.6684, 0.8383 mW | 0.6684, 0.8384 mW | `make handoff` leakage report |
| cells, synthesized / placed | 41,981 / 48,010 | 42,232 / 48,173 | sign-off size, placement |
| cells added, removed, moved | | 431, 268, 0 (goal: added at most 469) | sign-off frozen, goals |
| nets rerouted | | 999 (goal: at most 1,083) | sign-off frozen, goals |
| clk_cfg scan chain | 191 flops | 199 flops | `checks/scan_chains.py`, `make scan-flush` |
| clk_core skew over every sink at SS | 39.9 ps | 40.0 ps (limit 44.4 ps) | `checks/clock_tree.tcl` |
| bench runs, coverage, mutants | 7 runs; 99.7% lines, 99.0% branches; 29/30, 18/20 | 10 runs; 99.7% lines, 99.0% branches; 29/30, 18/20 | sign-off bench, coverage, mutants |
| runs with metastable synchronizers | 21 of 21 | 60 of 60 (clk_cfg drifting) | `make test-meta` |

Every other target of the table below holds for release 1.1 as for 1.0.

## Release 1.0

Release 1.0 is commit 6ed6760, and it is signed off. On a clean checkout of
it, with an empty build folder:
- `make signoff SIGNOFF_ARGS=--record` gives SIGNOFF PASS (28 checks,
  faults 7 of 7) and the project's own scripts pass;
- `signoff run signoff/cde_slice.toml --release` gives SIGNOFF PASS with
  nothing open (29 checks, faults 15 of 15, record 21 of 21);
- `make handoff` (now `make handoff-release`) gathers the hand-off views
  with their manifest, and both view checks pass.

Its main figures are +13.9 ps of setup at SS and +10.6 ps of hold at FF in
functional mode, 76.4 mW on the workload at TT, a static drop of 2.08% on
VDD and 2.03% on VSS, 3.46% SLVT and 89.31% RVT cells, and leakage at TT of
0.688 mW before and 0.668 mW after the return to RVT. The table below gives
every target. The pending list is empty. What is closed, what is open and
what was not analysed follow the table. Run record 11 has the reports, and
`doc/release.rst` says what 1.0 contains.

## Targets and results

Figures come from the release run (`runs/signoff.csv`, run record 11) unless
a row names another source.

| target | limit | measured | source |
|---|---|---|---|
| clk_core setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 at 888.9 ps | +13.9 ps | sign-off slack, func |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +10.6 ps (FF), +31.8 ps (SS) | sign-off slack |
| clk_cfg at 5 ns, 150 ps uncertainty | slack >= 0 | met | sign-off slack |
| scan shift at 10 ns, both clocks | slack >= 0 | setup +502.4 ps, hold +10.6 ps | sign-off slack, shift |
| input delay 355 ps, output delay 400 ps, config 2.5 ns, from the mean clock arrival | port budgets | met; port registers within 30.8 ps of the mean | sign-off sdc, slack, clocks |
| latency, first input beat to first output beat | <= 130 cycles | 115 cycles | bench, workload run |
| new samples a 16-cycle block | >= 48 - E = 44 | 44 (2.75 a cycle, 3.09 GS/s) | bench, workload run |
| edge taps | 2 to 4 | 4 | bench, ID register |
| static IR drop per rail, 3 mW per 128x64 and 2 mW per 64x64 file | <= 3% | 2.08% VDD, 2.03% VSS (estimate: typical-only file views) | sign-off ir |
| SLVT share of cells | <= 35% | 3.46% | `checks/vt_mix.py` on the final layout |
| RVT share of cells | >= 30% | 89.31% | `checks/vt_mix.py` |
| leakage at TT, before and after the return to RVT | on record | 0.688 mW before, 0.668 mW after (standard cells 0.043 and 0.024 mW); at SS 0.965 and 0.838 mW | `make leakage`; sign-off power gives 0.668 mW after |
| signals on M1 to M7, power on M8 and M9 | | met | sign-off routing |
| DRC, LVS | no marker beyond a stock block's | pass; DRC in 168 of the 180 windows over 27 draws | sign-off drc, lvs |
| cells | about 42,000 at four edge taps, ceiling 84,000 (52,000 was an early estimate) | 41,981 synthesized, 48,010 placed | sign-off size, placement |
| die area, outline frozen at RTL freeze | <= 17,000 um2 | 16,998.7 um2 (190.782 x 89.100 um) | sign-off goals |
| utilization at the floorplan | 53% | 52.9% (56.9% routed) | `checks/utilization.py`, sign-off placement |
| outline | about 2.2:1, long edge south | core 186.5 x 84.8 um (2.20:1), die 190.8 x 89.1 um | floorplan report |
| full scan, 8 chains | chains 0 to 6 within 5% | 1,360 flops x 7 on clk_core (0.0% apart), 191 on clk_cfg | `checks/scan_chains.py`, `make scan-flush` |
| clock trees | built, balanced | clk_core 315 to 355 ps at SS over every sink (39.9 ps), clk_cfg registers 8.0 ps apart | `checks/clock_tree.tcl` |
| power on the workload at TT | | 76.4 mW (register files 40.5) | sign-off power |

## Cells by unit

Synthesis at 888.889 ps, SS, `EDGE_TAPS` = 4, against the early
estimate. The 52,000 cells of the requirements were an early estimate: the
full design at the largest edge-tap count is about 42,000 cells, with
nothing padded or cut, and the specification's limits now carry that size
(ceiling 84,000). `EDGE_TAPS` was set to 4 because the first synthesis gave
38,378 cells at two edge taps and 41,986 at four, nearer the estimate
(run record 01).

| unit | plan | cells |
|---|---|---|
| u_fft | 15,000 | 12,007 |
| u_ifft | 15,000 | 12,374 |
| u_cmul | 5,000 | 4,140 |
| u_td | 8,000 at four taps | 8,974 |
| u_iro | 2,000 | 948 |
| u_oro | 2,500 | 1,068 |
| u_hist | 1,000 | 397 |
| u_sum | 1,000 | 690 |
| u_cfg | 1,500 | 566 |
| u_in, u_ctrl, top | 5,000 | 817 |
| total | 52,000 | 41,986 |

## RTL freeze

The RTL is frozen at commit 6a47b06: `EDGE_TAPS` = 4, 41,981 synthesized
cells, core 186.462 x 84.780 um at (2.16, 2.16) in a die of 190.782 x
89.100 um, 52.9% utilization at the floorplan (56.9% routed). A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

## Timing margin left for later changes

The signed-off layout leaves +13.9 ps of setup at SS and +10.6 ps of hold
at FF in functional mode, and +502.4 ps of setup and +10.6 ps of hold in
shift mode (sign-off slack). The return to RVT spent every path's slack
above the flow's margin: on the flow's own extraction the hundred worst
setup endpoints at SS lie between +10.0 and +11.4 ps, 31 of them in
`u_fft`, 30 in `u_td`, 24 in `u_ifft`, 13 in `u_cmul` and 2 in `u_sum`
(`make margin`). The recovery stage swaps a cell to RVT only with
`setup_margin` + `recover_slack_guard` (10 + 10 ps) of setup slack and keeps
a swap only while setup stays at or above `setup_margin` and hold at
`hold_margin` (10 ps each, `flow/settings.tcl`). An ECO that needs more
room can rerun that stage from `5_route.odb` with a larger `setup_margin`,
for more leakage. The integration notes give the same figures.

## What is closed and what is open

Closed for release 1.1, at commit 1ef6327:
- the restore and the `out_data` fix in the specification, the interface
  (with a row for each request that meets a restore) and the integration
  notes, each saying what release 1.0 did;
- the review of the change, E-1 to E-9 in `doc/design_review.rst`, each
  with its case in the patched bench and passing, and E-10 to E-14 from
  the runs with metastable synchronizers, each fixed in the patch, the bench
  or the interface and passing;
- the patched bench: 10 runs (three new: `restore`, `restore_meet`,
  `restore_flow`), coverage 99.7% of lines and 99.0% of branches, mutants
  29 of 30 and 18 of 20 on the patched RTL (survivors 8, 93 and 103 as in
  1.0, none in changed code);
- `make test-meta`: both benches with each synchronizer's first stage
  settling late at random (two or three edges a crossing), release 1.1's
  also with late reset synchronizers; 81 runs, in CI;
- the ECO stage, its start check against release 1.0's checksums, the frozen
  check with its exceptions, the ECO's own goals on cells added and nets
  rerouted, and the project's own scripts on the ECO's layout;
- hand-off finding F-1: the hand-off's shift SDCs are written and checked
  with a run-time copy of the kit's sequential Liberty whose clock gates
  pass the clock with `scan_en` held, so every register is timed in shift
  mode; the integration notes give the cause and the change a chip team
  makes to its own copy.

Open for release 1.1:
- `cde_slice_eco1:equiv:registers` in `signoff/pending`, a fault of the
  tool (Release 1.1 above), so the release bars are not met;
- `meta-release-reset` in `signoff/pending`: with late reset synchronizers,
  release 1.0's locked bench sends its first-cycle block one edge before
  the core leaves reset and fails run `reset` on 9 of 16 seeds (`make
  test-meta-release-reset`, E-13). The interface allows the miss; release
  1.1's bench waits for the third edge;
- the hand-off check holds shift setup to the sign-off's within 15 ps,
  widened from 10 ps after release 1.1's worst shift path, a long crossing
  net, read 12.2 ps apart on the two extractions (run record 12); on the
  layout of 1ef6327 they are 9.9 ps apart.

Known weaknesses of release 1.1, none of them a failing check:
- the metastability model only delays: a first stage keeps the old value
  for one edge or takes the new one, drawn at random. Release 1.1's bench
  runs clk_cfg up to 0.5% fast and at a phase set by the seed, so its edges
  drift over clk_core's; clk_core keeps its period, and release 1.0's
  locked bench keeps both clocks as they are (run record 14);
- the race of E-10 is met by chance, at phases that the drift sets: in 4 of
  the 18 restore runs of `make test-meta`, and in 24 of 144 on 24 seeds
  (run record 14). No run places the second reset at a chosen phase of the
  acknowledge.

Closed, at commit 6ed6760 (release 1.0):
- specification (`doc/cde_slice.rst`), interface (`doc/interface.rst`),
  integration notes, release note, design review table
  (`doc/design_review.rst`: DR-1 to DR-12, R2-1, R2-2 and the hand-off
  review H-1 to H-11, every finding covered and passing);
- reference model and its 29 self-tests;
- RTL of every unit, unit benches, the top-level bench (7 runs, both
  edge-tap counts), the clock-gating run, coverage over 90%, mutants 29 of
  30 and 18 of 20;
- constraints for `func` and `shift`; synthesis, floorplan, scan, clock
  trees, routing, the return to RVT, GDS and the hand-off views with their
  two checks (`make views-qa`, `make handoff-sdc-qa`);
- the whole sign-off with the release bars, its faults check over every
  own check, and the project's own scripts.

Open: nothing in the pending list.

Known weaknesses, none of them a failing check:
- three mutants survive the sign-off's mutants check. Survivor 8 is proved
  unable to change any output. Survivors 93 and 103 (`u_td`'s pipeline
  clock gate held open) changed no output in any bench run, which is argued
  but not proved (an equivalence run ended with no answer), and they fail
  the project's clock-gating run. The sign-off cannot count that run, since
  its bench may not look inside the design (run record 02);
- the turn gate of `u_iro` follows its frame rule and clocks 320 registers
  for 12 of its 32 open cycles with no data when no block follows (power
  only; the RTL is frozen);
- the register files have typical-only timing views, so their paths,
  power and the drop are estimates. The drop analysis adds the
  specification's 2 and 3 mW for each file to the file's own Liberty power,
  so the files count 40.5 mW where those figures alone give 12 mW; the drop
  meets 3% on the larger figure;
- the layout's timer, with `scan_en` held by case analysis, timed one
  twiddle path 15.7 ps slower than the sign-off's timer; the flow's stages
  and the timing models are timed with `scan_en` free, where the two agree;
- the shift SDCs handed off with release 1.0 were written with the kit's
  sequential Liberty, whose clock gates pass no clock in OpenSTA with `SE`
  held at 1, so their arrivals come from the 471 ungated registers (up to
  6.3 ps from the project's constraints). A chip team deletes one `when` in
  each clock gate of its own copy for shift mode (integration notes); make
  now writes and checks the shift files with such a copy (F-1);
- the mutation and coverage checks run the RTL, the gate simulations the
  bench's seven runs without delays, and the clock-gating run the RTL with
  one seed.

## Not analysed

For release 2.0 as for 1.0, except DRC: the grade's layout was drawn only
in the windows of its sign-off runs, 36 of the die's 180 a run (run record
15).

For release 1.1 as for 1.0, except DRC: on the ECO's layout the release
run's draw and 80 more (`--seed` 1 to 80) passed and together covered all
180 windows of the die (run records 13 and 14).

For release 1.0:
- crosstalk (signal-integrity) delay and noise: no timer here models
  coupling, and the kit's libraries carry no noise data;
- current density (electromigration): the kit gives no current limits; the
  largest strap currents are in run record 07;
- dynamic voltage drop: only the static drop is analysed;
- the drop with other feed points than those in `signoff/cde_slice.toml`:
  bumps 43.2 um apart on each rail, in two staggered rows, three feed
  points a bump (integration notes, Power and supply grid);
- the register files at SS and FF: they have typical views only;
- DRC over the whole die: the sign-off judges 36 of its 180 windows. On
  the release layout, 26 more draws of the drc check (`--seed` 1 to 26)
  passed too. Together they covered 168 windows, and 12 were never checked
  (run record 11);
- metal fill and density;
- stuck-at test coverage: no ATPG was run, only the chains' shift;
- timed gate-level simulation;
- a full proof in the sign-off's own RTL comparison, where 1,663 of 30,251
  compare points rest on 20,000 random cycles (the project's equivalence
  proof covers the whole netlist).

## Building and testing

The test command is `make test`; CI (`.ci/run`) runs its steps and counts
them. It makes the three patched copies first, then runs seven lanes side by
side (`make test-lanes` prints them, one line a lane), each lane's steps one
after another; steps that build the same files share a lane, and every
step's log is printed afterwards with its verdict and time. CI fails when the
lanes and the preparation are not exactly the steps of `make test` (seen to
fail with a step left out of the lanes), and when any step fails (seen with a
step that does not exist). It runs the model's self-tests, the unit benches, the
sign-off's lock, design, bench, coverage and mutants checks for release 1.0
and for release 1.1's patched copy, the project's
own bench at two edge taps, the clock-gating run at both edge-tap counts,
the benches with metastable synchronizers (`make test-meta-release`, `make
test-meta-eco`), the flow through global placement with its checks, the
equivalence proof of that netlist, the scan flush, the four-state reset
check and `signoff run --early` on the placed layout. For the 1.25 GHz grade
it adds its flow through global placement with the floorplan and scan
checks, the equivalence proof of that netlist and `--early` on its placed
layout. The grade's RTL and bench are release 1.1's patched copy, whose
bench, coverage and mutants the ECO's step already runs, so CI does not run
them twice; for the same reason the grade's lock and design run (`make
test-signoff-grade`) is left out, since release 1.1's configuration runs them
with its bench, coverage and mutants on the same RTL and bench. For release
2.1 it adds the sign-off's lock and design checks on its configuration
(`make test-signoff-eco2`) and its patched bench with the mutants of the new
lines (`make test-eco2`: the vectors against their generator, every bench
run, then each mutant).

CI's time: run one step after another, CI took 1952 s on f913e9b (over
the 20 minutes that release 2.1 allows), and 2462 s
here on a clean clone of f913e9b beside a clean-checkout `make signoff`
(the metastable benches alone 640 s, three C++ builds). In lanes, with the
metastable and edge-tap benches built at -O0 and eco-reset reusing eco's
binary, `.ci/run` on a clean clone of b535e22 with an empty HOME passed 23
of 23 steps in 792 s (13 min 12 s; 97 min of CPU), beside the same clean
`make signoff` and DRC window probes; its longest lanes were release 1.1's
sign-off bench and mutants (783 s) and release 2.1's mutants with the unit
benches (790 s). On a clean clone of 827c5c1, beside release 2.1's release
run, it passed 23 of 23 in 511 s (8 min 31 s; 83 min of CPU), and alone on
a clean clone of fb380fe in 408 s (6 min 48 s; 90 min of CPU).

`make signoff` rebuilds release 1.0's layout from synthesis to GDS (about 6
minutes) and the views, runs the whole sign-off (about 11 minutes at 10
cores with its faults check, 16 with the release bars) and then the
project's own scripts on the final layout (`make own-checks`). It then
does the same for release 1.1: the patched copy and its synthesis, the ECO
stage on release 1.0's final database (about a minute), the ECO's views,
the sign-off of `signoff/cde_slice_eco1.toml` and the own scripts on the
ECO's layout (`make eco-own-checks`). Last it builds the 1.25 GHz grade
from its patched copy to GDS (about 6 minutes) and its views, signs off
`signoff/cde_slice_1g25.toml` and runs the own scripts and the spare-cell
check on its layout (`make grade-signoff`). Last, release 2.1: the start
held to release 2.0's checksums, the patched copy and its synthesis, the
change in metal on release 2.0's database (about 3 minutes), its GDS and
views, the sign-off of `signoff/cde_slice_1g25_eco2.toml` and the own
scripts on its layout (`make eco2-signoff`; `make signoff-release`, `make
eco-signoff` and `make grade-signoff` do the others alone).
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` applies the release bars instead. `make handoff`
writes the grade's views, runs their two checks and gathers the hand-off
in `build/cde_slice_1g25/handoff` with a `MANIFEST` of checksums and the
commit; `make handoff-eco` does the same for release 1.1 in
`build/cde_slice_eco1/handoff` and `make handoff-release` for release 1.0
in `build/cde_slice/handoff`. Grade targets: `make grade-src`, `make
grade-synth`, `make grade-place`, `make grade-layout`, `make grade-gds`,
`make grade-views`, `make grade-equiv`, `make grade-scan-flush`, `make
grade-own-checks`, `make grade-signoff`, `make grade-margin`, `make
grade-leakage`, `make grade-picture`, `make grade-synth-trial`, `make
grade-units-slack`, `make test-meta-grade`. ECO targets: `make eco-src`, `make eco-synth`,
`make eco-start-check`, `make eco-layout`, `make eco-gds`, `make
eco-views`, `make eco-equiv`, `make eco-own-checks`, `make eco-signoff`,
`make eco-picture`. Release 2.1 targets: `make eco2-src`, `make
eco2-synth`, `make eco2-synth-units`, `make eco2-start-check`, `make
eco2-assign`, `make eco2-check`, `make eco2-layout`, `make eco2-gds`, `make
eco2-views`, `make eco2-equiv`, `make eco2-own-checks`, `make
eco2-signoff`, `make eco2-leakage`, `make eco2-picture`, `make
handoff-eco2`, `make test-eco2`, `make test-eco2-bench`, `make
test-eco2-bench-edge2`, `make test-eco2-meta`, `make test-eco2-mutants`,
`make test-eco2-mutants-weak` (seen to fail).
Other targets: `make synth`, `make place`, `make gds`, `make views`, `make
views-qa`, `make handoff-sdc-qa`, `make leakage`, `make margin`, `make
picture`, `make test-gating`, `make test-meta`, `make
test-meta-release-reset`, `make equiv NETLIST=...`, `make scan-flush
NETLIST=...`, `make synth-edge2`. Build outputs go to `build/`, which may be
a link to a cache folder.

The project needs the machine's sign-off command `signoff`, the tools
listed in `tools/README.rst` (synthesis, place and route, simulation,
equivalence), Verilator, OpenROAD for pictures and timing reports, KLayout
and Python 3.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the register files' pins |
| `tb/` | the top-level bench |
| `tests/` | vector generators, vectors (`tests/cases/`, and release 2.1's `tests/cases_sat/`, generated), release 2.1's bench runner and mutation script (`tests/eco2/`), unit benches, scan, reset and clock-gating checks, the metastable synchronizer models (`tests/meta/`), the faults planted in the sign-off (`tests/faults/`) |
| `model/` | the bit-exact reference model and its self-tests |
| `constraints/` | one SDC per mode |
| `flow/` | the layout's Tcl library; `flow/eco/` release 1.1's ECO stage; `flow/eco2/` release 2.1's change in metal (taps, spare assignment, screen, rewiring, routing) |
| `tools/` | the tool layer: commands, options, synthesis script |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations of releases 1.0, 1.1, 2.0 (the 1.25 GHz grade) and 2.1, locked limits, pending list |
| `eco/` | release 1.1's patches, changed endpoints, design description and frozen exceptions; release 2.1's patches, change in spare cells and design description (`eco/eco2/`); releases 1.0's and 2.0's checksums |
| `grade/` | the 1.25 GHz grade's design description and flow settings (`grade.mk` builds it) |
| `doc/` | specification, interface, integration notes, design review, release note, pictures |
| `runs/` | run table, sign-off figures and run records |

The pictures in `doc/img/` are made by `make picture` (`make eco-picture`
for release 1.1's, `make grade-picture` for the grade's, `make eco2-picture` for release 2.1's) and scaled to 900 pixels wide with ImageMagick.
