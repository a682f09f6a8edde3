# cde_slice

`cde_slice` is the hybrid chromatic-dispersion equalizer slice of a 400G
coherent metro DSP. It takes overlapped 64-sample blocks of 8-bit complex
samples, four a cycle, and applies a 21-tap dispersion filter. A 64-point
FFT, a per-bin complex multiply and a 64-point IFFT give the central 17
taps, and a four-lane time-domain FIR gives the four edge taps. Each block
returns 44 new 8-bit samples, bit-exact against the model in `model/`. The
slice is hardened flat on ASAP7 at 1.125 GHz with five two-port register
files.

![cde_slice, routed](doc/img/cde_slice_final.png)

The routed layout (commit 5d423a6). The register files stand in a row above
the south port strip, and the coefficient file sits on the north edge
between the FFT (west half) and the IFFT (east half). The placement and the
congestion map are in `doc/img/`.

**Signed off.** `signoff run signoff/cde_slice.toml` on the layout of
commit 5d423a6 gives SIGNOFF PASS (28 checks; run record 09), and the
project's own scripts pass on the same layout. The pending list is empty.

## Targets and results

Figures come from that run (`runs/signoff.csv`, run record 09) unless a row
names another source.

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
| leakage at TT, before and after the return to RVT | on record | 0.692 mW before, 0.668 mW after (cells alone 0.047 and 0.024 mW) | sign-off power, run record 06 |
| signals on M1 to M7, power on M8 and M9 | | met | sign-off routing |
| DRC, LVS | no marker beyond a stock block's | pass | sign-off drc, lvs |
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

## What is closed and what is open

Closed, at commit 5d423a6 for the layout and af937ec for its records:
- specification (`doc/cde_slice.rst`), interface (`doc/interface.rst`),
  integration notes, design review table (`doc/design_review.rst`, every
  finding covered and passing);
- reference model and its 29 self-tests;
- RTL of every unit, unit benches, the top-level bench (7 runs, both
  edge-tap counts), coverage over 90%, mutants 29 of 30 and 18 of 20;
- constraints for `func` and `shift`; synthesis, floorplan, scan, clock
  trees, routing, the return to RVT, GDS and hand-off views;
- the whole sign-off and the project's own scripts.

Known weaknesses, none of them a failing check:
- three mutants survive; one is proved unable to change any output, and
  two (a clock-gate enable of `u_td` stuck open) are argued and simulated
  so, not proved (run record 02);
- the register files have typical-only timing views, so their paths,
  power and the drop are estimates. The sign-off adds the 2 and 3 mW that
  the requirements give for each file to the file's own Liberty clock-pin
  power, so the files count 40.5 mW where the requirements give 12 mW; the
  drop meets 3% on that larger figure;
- setup at SS ends at +13.9 ps, since the return to RVT spends slack down
  to the flow's 10 ps margin;
- the mutation and coverage checks run the RTL, and the gate simulations
  the bench's seven runs; DRC judges 36 of the die's 180 windows.

## Building and testing

The test command is `make test`; CI (`.ci/run`) runs its steps one by one
and counts them. It runs the
model's self-tests, the unit benches, the sign-off's lock, design, bench,
coverage and mutants checks, the project's own bench at two edge taps, the
flow through global placement with its checks, the equivalence proof of
that netlist, the scan flush, the four-state reset check and `signoff run
--early` on the placed layout.

`make signoff` rebuilds the layout to GDS and the views, runs the whole
sign-off (about 19 minutes at 12 cores) and then the project's
own scripts on the final layout (`make own-checks`). Other targets: `make
synth`, `make place`, `make gds`, `make views` (GDS, LEF, Liberty at SS and
FF, netlist, SPEF, SDC under `build/cde_slice/views` and `build/cde_slice`),
`make handoff` (those views, the GDS and the Vt mix report in
`build/cde_slice/handoff`), `make picture`, `make equiv NETLIST=...`,
`make scan-flush NETLIST=...`, `make synth-edge2`. Build outputs go to `build/`, which may be a link to a
cache folder.

The project needs the machine's sign-off command `signoff`, the tools
listed in `tools/README.rst` (synthesis, place and route, simulation,
equivalence), Verilator, OpenROAD for pictures, KLayout and Python 3.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the register files' pins |
| `tb/` | the top-level bench |
| `tests/` | vector generator, vectors (`tests/cases/`, generated), unit benches, scan and reset checks |
| `model/` | the bit-exact reference model and its self-tests |
| `constraints/` | one SDC per mode |
| `flow/` | the layout's Tcl library |
| `tools/` | the tool layer: commands, options, synthesis script |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review, pictures |
| `runs/` | run table, sign-off figures and run records |

The pictures in `doc/img/` are made by `make picture` and scaled to 900
pixels wide with ImageMagick.
