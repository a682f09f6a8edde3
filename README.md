# cde_slice

`cde_slice` is the hybrid chromatic-dispersion equalizer slice of a 400G
coherent metro DSP. It takes overlapped 64-sample blocks of 8-bit complex
samples, four a cycle, and applies a 21-tap dispersion filter. A 64-point
FFT, a per-bin complex multiply and a 64-point IFFT give the central 17
taps, and a four-lane time-domain FIR gives the four edge taps. Each block
returns 44 new 8-bit samples, bit-exact against the model in `model/`. The
slice is hardened flat on ASAP7 with five two-port register files, in two
speed grades that share one die, pin plan and register-file places:
clk_core at 1.125 GHz (releases 1.0 and 1.1) and at 1.25 GHz (releases 2.0,
2.1 and 2.2).

![cde_slice release 2.2, routed](doc/img/cde_slice_1g25_lp_final.png)

Release 2.2's routed layout at 1.25 GHz (commit 53241b1), in release 2.0's die, pins and register-file places.

## Targets and results

| target (limit) | 1.0 | 1.1 | 2.0 | 2.1 | 2.2 |
|---|---|---|---|---|---|
| sign-off verdict | PASS, release bars (rr 11) | OPEN on equiv (rr 13, 16) | PASS, release bars (rr 15) | PASS, release bars (rr 16) | PASS, release bars (rr 19) |
| clk_core period (888.9 ps at 1.125 GHz, 800 ps at 1.25 GHz) | 888.9 ps (rr 11) | 888.9 ps (rr 13) | 800 ps (rr 15) | 800 ps (rr 16) | 800 ps (rr 19) |
| setup at SS, functional, ps (>= 0) | +13.9 (rr 11) | +13.9 (rr 13) | +13.6 (rr 15) | +13.1 (rr 16) | +12.9 (rr 19) |
| setup at TT / FF, all but `out_*`, ps (>= 0) | +262.5 / +367.8 (rr 11) | n/r | +233.6 / +281.0 (rr 15) | +233.3 / +281.0 (rr 16) | +233.3 / +301.6 (rr 19) |
| setup at TT / FF, worst path, ps (>= 0) | +249.3 / +318.7 (rr 09) | +249.0 / +318.5 (rr 13) | +182.7 / +238.9 (rr 15) | n/r | +192.2 / +246.8 (rr 19) |
| `out_*` setup at SS, ps (>= 0) | +122.9 (rr 15) | n/r | +77.3 (rr 15) | +76.9 (rr 16) | +93.7 (rr 19) |
| hold at FF, functional, ps (>= 0) | +10.6 (rr 11) | +10.6 (rr 13) | +8.0 (rr 15) | +8.0 (rr 16) | +7.9 (rr 19) |
| hold at SS / TT, functional, ps (>= 0) | +31.8 / +18.9 (rr 11) | +31.8 / +20.3 (rr 13) | +29.0 / +18.2 (rr 15) | +28.2 / +18.2 (rr 16) | +24.5 / +11.2 (rr 19) |
| clk_cfg at 5 ns, 150 ps uncertainty | met (rr 11) | met (rr 13) | met (rr 15) | met (rr 16) | met (rr 19) |
| scan shift at 10 ns, setup at SS, ps (>= 0) | +502.4 (rr 11) | +395.4 (rr 13) | +318.0 (rr 15) | +318.0 (rr 16) | +304.0 (rr 19) |
| scan shift, hold at FF, ps (>= 0) | +10.6 (rr 11) | +10.6 (rr 13) | +8.0 (rr 15) | met (rr 16) | +7.9 (rr 19) |
| port budgets: in 355 ps, out 400 ps, config 2.5 ns; port registers from the mean clock | met, 30.8 ps (rr 11) | met (rr 13) | met, 8.9 ps (rr 15) | met (rr 16) | met, 7.4 ps (rr 19) |
| latency, cycles (<= 130) | 115 (rr 11) | 115 (rr 13) | 115 (rr 15) | 115 (rr 16) | 115 (rr 19) |
| new samples a 16-cycle block (>= 48 - 4) | 44 (rr 11) | 44 (rr 13) | 44 (rr 15) | 44 (rr 16) | 44 (rr 19) |
| edge taps (2 to 4) | 4 (rr 11) | 4 (rr 13) | 4 (rr 15) | 4 (rr 16) | 4 (rr 19) |
| cells, synthesized / placed (<= 84,000) | 41,981 / 48,010 (rr 11) | 42,232 / 48,173 (rr 13) | 44,686 / 52,765 (rr 15) | 44,706 / 52,765 (rr 16) | 44,464 / 50,660 (rr 19) |
| die area, um2 (<= 17,000) | 16,998.7 (rr 11) | 16,998.7 (rr 13) | 16,998.7 (rr 15) | 16,998.7 (rr 16) | 16,998.7 (rr 19) |
| outline (about 2.2:1, long edge south, fixed at RTL freeze) | core 186.5 x 84.8 um, 2.20:1 (rr 01) | held to 1.0 (rr 13) | 0 changes to 1.0 (rr 15) | 0 changes to 2.0 (rr 16) | 0 changes to 2.0 (rr 19) |
| utilization, floorplan / routed (53%; 53 to 62% at 1.25 GHz) | 52.9 / 56.9% (rr 11) | as 1.0 (rr 13) | 54.2 / 60.3% (rr 15) | as 2.0 (rr 16) | 54.2 / 58.8% (rr 19) |
| SLVT share of cells (<= 35%) | 3.46% (rr 11) | 3.45% (rr 13) | 4.10% (rr 15) | 4.10% (rr 16) | 5.61% (rr 19) |
| RVT share of cells (>= 30%) | 89.31% (rr 11) | 89.34% (rr 13) | 87.33% (rr 15) | 87.33% (rr 16) | 83.55% (rr 19) |
| leakage at TT, before / after the return to RVT, mW (on record) | 0.688 / 0.668 (rr 11) | - / 0.668 (rr 13) | 0.706 / 0.676 (rr 15) | - / 0.6764 (L) | 0.701 / 0.681 (rr 19) |
| leakage at SS, before / after, mW (on record) | 0.965 / 0.838 (rr 11) | - / 0.838 (rr 13) | 1.086 / 0.893 (rr 15) | - / 0.8928 (L) | 1.048 / 0.922 (rr 19) |
| power on the workload at TT, mW (2.2: <= 81.0) | 76.4 (rr 11) | 76.44 (rr 13) | 88.1 (rr 15) | 88.12 (rr 16) | 74.88 (rr 19) |
| static drop, VDD / VSS (<= 3%), estimate | 2.08 / 2.03% (rr 11) | 2.08 / 2.03% (rr 13) | 2.34 / 2.28% (rr 15) | 2.34 / 2.28% (rr 16) | 2.04 / 1.45% (rr 19) |
| clk_core spread over every sink at SS, ps (44.4 at 888.9 ps, 40.0 at 800 ps) | 39.9 (rr 11) | 40.0 (rr 13) | 29.2 (rr 15) | 29.3 (rr 16) | 24.4 (rr 19) |
| layers: signals M1 to M7, power M8 and M9 | met (rr 11) | met (rr 13) | met (rr 15) | met (rr 16) | met (rr 19) |
| DRC and LVS (no class beyond a stock block's) | pass (rr 11) | pass (rr 13) | pass (rr 15) | pass (rr 16) | pass (rr 19) |
| DRC windows drawn, of 180 | 168 in 27 draws (rr 11) | 180 in 81 draws (rr 14) | 180 in 40 draws (rr 16) | 180 in 18 draws (rr 16) | 180 in 31 draws (rr 19) |
| equivalence, every register decided | pass (rr 11) | 149 undecided (rr 16) | pass (rr 15) | pass (rr 16) | pass (rr 19) |
| full scan: clk_core chains x flops, clk_cfg chain | 7 x 1,360, 191 (rr 11) | 7 x 1,360, 199 (rr 13) | 7 x 1,366 to 1,367, 199 (rr 15) | as 2.0 (rr 16) | 7 x 1,366 to 1,367, 212 (rr 19) |
| bench; coverage, lines / branches (>= 90%) | 7 runs; 99.7 / 99.0% (rr 13) | 10 runs; 99.7 / 99.0% (rr 13) | 14 of 14 items; pass (rr 15) | 15 of 15 items; 100 / 99.5% (rr 16) | 12 runs, 16 of 16 items; 100 / 99.5% (rr 19) |
| mutants killed, all / control logic | 29 of 30, 18 of 20 (rr 02) | 29 of 30, 18 of 20 (rr 13) | pass (rr 15) | pass (rr 16) | 29 of 30, 18 of 20 (rr 19) |

Keys:

- rr N: run record N in `runs/`. The sign-off's own figures of each release
  are in `runs/signoff.csv`, which each clean run recorded again unchanged.
- L: `make eco2-leakage` on release 2.1's layout, whose cells are release
  2.0's (no cell added, removed, moved or resized, rr 16).
- n/r: not on record for that release. "as 1.0", "as 2.0": the layout's
  floorplan, placement and chains are the earlier release's, held by the
  sign-off's `[frozen]` check.
- -: releases 1.1 and 2.1 are changes to a finished layout, and only the
  leakage after the change is on record.
- 44 new samples a block is 2.75 a cycle: 3.09 GS/s at 1.125 GHz and 3.44
  GS/s at 1.25 GHz.
- Figures that rest on the register files' typical-only views (their paths,
  the power and the drop) are estimates.

Each release's full tables and further figures (cells added, nets rerouted,
spares, masks) are in [`doc/release.rst`](doc/release.rst).

## Releases

Release 2.2 is release 2.1's function with each register file's read and
write clock gated by its own access and the handshake rule of its swap,
restore and clear requests (`lp.mk`, `rev/2.2/`, `ID` revision 3), in a new
layout in release 2.0's die, pins and register-file places. A swap or
restore is acknowledged only at the end of the drain begun at its own
request's rise. It is signed off: a clean checkout of 53241b1 gave SIGNOFF
PASS on release 2.2 in `make lp-signoff` (29 checks) with every own script
passing, and the release run on 016013b gave SIGNOFF PASS (31 checks,
faults 11 of 11, record 21 of 21); releases 1.0, 2.0 and 2.1, whose files
are the same at 53241b1, gave SIGNOFF PASS in one `make signoff` on a
clean checkout of 5195ccf. Its
hand-off manifest is `runs/19_handoff_release_2_2.manifest` (run record
19, layout of 53241b1). Power on the workload at TT is 74.88 mW against
the goal of 81.0 and release 2.1's 88.12: estimates on the register files'
abstract Liberty. Setup at SS is +12.9 ps and hold at FF +7.9 ps. Its
models' reset window is 181.9 ps (interface, Reset). Open: nothing that
the sign-off judges. Open rows of its own: the hand-off SDCs' check
(`lp-handoff-sdc`), which finds shift-mode hold 4.1 ps apart from the
sign-off's at SS against its 2 ps, a gap between the two timers' readings
of one input path. The directed check of its handshakes with late
synchronizer first stages (`make test-handshake-lp`) fails and stays
outside CI as a listed miss; CI runs its exact cases. Its known weaknesses
are in `doc/release.rst` (Release 2.2). Releases 1.0 to 2.1 keep their
layouts, the handshake fault after a reset of clk_cfg alone and the
acknowledge at a drain's end in the cycle of a new rise, both listed among
their known weaknesses. No ECO or metal-change script of release 2.2
exists: each mend was a new layout.

Release 2.1 adds `ERR_SAT` (`STATUS` bit 8, `ID` revision 2) to release 2.0
as a change in metal with 71 of its 480 spare cells. It is signed off: a
clean checkout of f913e9b with an empty build folder gave SIGNOFF PASS on
releases 1.0, 2.0 and 2.1 in one `make signoff`, and the release run gave
SIGNOFF PASS (31 checks, faults 7 of 7, record 21 of 21); its hand-off
manifest is `runs/16_handoff_release_2_1.manifest` (run record 16, main at
a92cd9d). Open: nothing that a check judges, and no row of its own in
`signoff/pending`. Its six known weaknesses (the change's path into
`pend_sat` at +5.8 ps on the flow's extraction, `out_valid`'s smaller
output margin, 7 spare flops off the scan chains, taps found by random
simulation, one surviving mutant argued equivalent, and no answer rather
than "not equivalent" from the equivalence checker on a changed gate) are
listed in full in `doc/release.rst` (Release 2.1, Known weaknesses).

Release 2.0 is the 1.25 GHz grade: release 1.1's function laid out afresh
at 800 ps in release 1.0's die, pins and register-file places. It is signed
off: `make signoff` on a clean checkout of 0f4760c and the release run on
f53276b gave SIGNOFF PASS (run record 15). Open: nothing in the
pending list. Its known weaknesses (hold at FF at +8.0 ps under the flow's
aim of 10 ps, unbudgeted clocks of the spare flops, spares at 0.91% of the
cells, 1.7 points of utilization left, the restore's bound with no clk_core
edge to spare, inverting chains 0 and 1, and the unit comparison's naming,
mended in release 2.1) are in `doc/release.rst` (Release 2.0).

Release 1.1 is commit 1ef6327, the restore of the core's page after a
clk_core reset and the `out_data` fix, made as an ECO on release 1.0's
layout (run records 12 to 14; layout and sign-off on a clean checkout of
39cff3c). It is not signed off: SIGNOFF OPEN on equiv alone. Open:

- `cde_slice_eco1:equiv:registers` in `signoff/pending`, a fault of the
  tool: the sign-off's equiv leaves 149 product registers of four twiddle
  multipliers undecided, while the project's two-step proof passes;
- `meta-release-reset` in `signoff/pending`: with late reset synchronizers
  release 1.0's locked bench fails run `reset` on 9 of 16 seeds (E-13);
- the hand-off check holds shift setup to the sign-off's within 15 ps,
  widened from 10 ps (run record 12).

Its known weaknesses (a metastability model that only delays, and the race
of E-10 met by chance) are in `doc/release.rst` (Release 1.1).

Release 1.0 is commit 6ed6760. It is signed off: on a clean checkout the
release run gave SIGNOFF PASS with nothing open (29 checks, faults 15 of 15,
record 21 of 21, run record 11). Open: nothing in the pending list. Its
known weaknesses (three surviving mutants, the `u_iro` turn gate, the
register files' typical-only views, a twiddle path timed 15.7 ps apart by
two timers, the shift SDCs handed off with it, and simulations without
delays or with one seed), its cells by unit, its RTL freeze and its timing
margin are in `doc/release.rst` (Release 1.0).

What no release analysed (crosstalk, electromigration, dynamic drop, metal
fill, stuck-at coverage, timed gate-level simulation and more) is listed in
`doc/release.rst` (Not analysed).

## Building and testing

`make test` is the test command. CI (`.ci/run`) runs its steps on a clean
checkout: the patched copies first (`make test-prep`: `eco-src`,
`grade-src`, `eco2-src`, `lp-src`), then the nine lanes of `make
test-lanes` side by side, each lane's steps one after another, and prints
each step's log with its verdict and time. It fails when the preparation
and the lanes are not exactly the steps of `make test` (`make test-steps`),
and when any step fails. The steps are the model's self-tests, the unit
benches, the sign-off's lock, design, bench, coverage and mutants checks of
releases 1.0 and 1.1, the lock and design checks of releases 2.1 and 2.2,
release 2.1's patched bench and mutants of its new lines, the edge-tap,
clock-gating and metastable benches, release 2.2's clock-gating check on
all 31 gates, the mutants of its ten new enables, its bench's run
`cfg_reset` at clk_core periods of 800 and 888.9 ps at both edge-tap
counts, the directed check of its handshakes with exact synchronizers,
and the flow through
global placement of releases 1.0, 2.0 and 2.2 with their floorplan checks,
equivalence proofs and `signoff run --early` (release 1.0 also the scan
flush and the four-state reset check). One run is left out:
release 2.0's sign-off checks of its RTL and bench (`test-signoff-grade`),
which are release 1.1's and run in `test-signoff-eco`. The steps by
release and CI's times are in `doc/release.rst` (Continuous integration).

`make signoff` rebuilds every release from a clean checkout to GDS and its
views, signs off each configuration and runs the project's own scripts on
each final layout. It runs the five releases in this order, since release
1.1 starts from release 1.0's final database and release 2.0 holds its
boundary to it, and releases 2.1 and 2.2 do the same with release 2.0's:

| release | sign-off | configuration in `signoff/` | hand-off | hand-off folder in `build/` |
|---|---|---|---|---|
| 1.0 | `make signoff-release` | `cde_slice.toml` | `make handoff-release` | `cde_slice/handoff` |
| 1.1 | `make eco-signoff` | `cde_slice_eco1.toml` | `make handoff-eco` | `cde_slice_eco1/handoff` |
| 2.0 | `make grade-signoff` | `cde_slice_1g25.toml` | `make handoff` | `cde_slice_1g25/handoff` |
| 2.1 | `make eco2-signoff` | `cde_slice_1g25_eco2.toml` | `make handoff-eco2` | `cde_slice_1g25_eco2/handoff` |
| 2.2 | `make lp-signoff` | `cde_slice_1g25_lp.toml` | `make lp-handoff` | `cde_slice_1g25_lp/handoff` |

`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` applies the release bars instead. Each hand-off
writes the views, runs their two checks and gathers them with a `MANIFEST`
of checksums and the commit. Build outputs go to `build/`, which may be a
link to a cache folder. Other targets:

- release 1.0: `synth`, `place`, `gds`, `views`, `views-qa`,
  `handoff-sdc-qa`, `leakage`, `margin`, `picture`, `own-checks`,
  `test-gating`, `test-meta`, `test-meta-release-reset`, `equiv
  NETLIST=...`, `scan-flush NETLIST=...`, `synth-edge2`;
- release 1.1: `eco-src`, `eco-synth`, `eco-start-check`, `eco-layout`,
  `eco-gds`, `eco-views`, `eco-equiv`, `eco-own-checks`, `eco-picture`;
- release 2.0: `grade-src`, `grade-synth`, `grade-place`, `grade-layout`,
  `grade-gds`, `grade-views`, `grade-equiv`, `grade-scan-flush`,
  `grade-own-checks`, `grade-margin`, `grade-leakage`, `grade-picture`,
  `grade-synth-trial`, `grade-units-slack`, `test-meta-grade`;
- release 2.1: `eco2-src`, `eco2-synth`, `eco2-synth-units`,
  `eco2-start-check`, `eco2-assign`, `eco2-check`, `eco2-layout`,
  `eco2-gds`, `eco2-views`, `eco2-equiv`, `eco2-own-checks`,
  `eco2-leakage`, `eco2-picture`, `test-eco2`, `test-eco2-bench`,
  `test-eco2-bench-edge2`, `test-eco2-meta`, `test-eco2-mutants`,
  `test-eco2-mutants-weak` (seen to fail);
- release 2.2: `lp-src`, `lp-synth`, `lp-place`, `lp-layout`, `lp-gds`,
  `lp-views`, `lp-equiv`, `lp-scan-flush`, `lp-xcheck`,
  `lp-xcheck-rf-selftest` (seen to fail), `lp-gate-enables`,
  `lp-own-checks`, `lp-power`, `lp-leakage`, `lp-margin`, `lp-picture`,
  `test-signoff-lp`, `test-lp-bench`, `test-lp-cfg-reset`, `test-gating-lp`,
  `test-gating-lp-edge2`, `test-lp-mutants`, `test-lp-mutants-weak` (seen
  to fail), `test-handshake-lp` (fails, a listed miss),
  `test-handshake-lp-exact`;
- any layout's reset window: `python3 checks/reset_window.py --views
  VIEWS --def FINAL.def --platform-lib $FLOW_HOME/platforms/asap7/lib/NLDM`.

The pictures in `doc/img/` are made by `make picture` (`eco-picture`,
`grade-picture`, `eco2-picture` and `lp-picture` for the later releases)
and scaled to 900 pixels wide with ImageMagick.

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off.
  A release is signed off only where it gives SIGNOFF PASS; its
  configurations and the locked limits are in `signoff/`.
- Synthesis, place and route, the four-state simulation and the
  equivalence checker are named only in `tools/`: `tools/tools.mk` holds
  their commands and options, and `tools/README.rst` their versions and
  the step that each runs.
- Open tools: Verilator for the benches, OpenROAD for pictures, timing
  reports and leakage, KLayout's Python module for the GDS, Python 3 for
  the model and the checks, and ImageMagick for the pictures' size.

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
| `signoff/` | sign-off configurations of every release, locked limits, pending list |
| `eco/` | release 1.1's patches, changed endpoints, design description and frozen exceptions; release 2.1's patches, change in spare cells and design description (`eco/eco2/`); releases 1.0's and 2.0's checksums |
| `grade/` | the 1.25 GHz grade's design description and flow settings |
| `rev/` | release 2.2's patches and design description |
| `doc/` | specification, interface, integration notes, design review, release note, pictures |
| `runs/` | run table, sign-off figures and run records |

`Makefile` builds release 1.0; `eco.mk` and `eco_layout.mk` release 1.1,
`grade.mk` release 2.0, `eco2.mk` and `eco2_test.mk` release 2.1, `lp.mk`
release 2.2; `test.mk` holds `make test` and `make signoff`, and
`verify.mk` the equivalence, scan flush and four-state checks.
