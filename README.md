# cde_slice

`cde_slice` is the hybrid chromatic-dispersion equalizer slice of a 400G
coherent metro DSP. It takes overlapped 64-sample blocks of 8-bit complex
samples, four a cycle, and applies a 21-tap dispersion filter: a 64-point
FFT, a per-bin complex multiply and a 64-point IFFT give the central 17
taps, and a four-lane time-domain FIR gives the four edge taps. Each block
returns 44 new 8-bit samples, bit-exact against the model in `model/`. The
slice is hardened flat on ASAP7 at 1.125 GHz with five two-port register
files.

![cde_slice after placement](doc/img/cde_slice_place.png)

Layout after placement (commit eb336d0): the register files stand in a row
above the south port strip, and the coefficient file sits on the north edge
between the FFT (west half) and the IFFT (east half).

## Targets and results

Figures come from commit eb336d0 unless a row says otherwise. The design is
**not signed off**: the sign-off has run on the function checks only, and
no clock tree, routing or GDS exists yet.

| target | limit | measured | source |
|---|---|---|---|
| clk_core at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 888.9 ps, slack >= 0 | +47.7 ps worst setup, ideal clocks | placement, runs/01_trial_place.rst |
| trial bar (placed, SS, SLVT <= 35%) | >= -44 ps | +47.7 ps | placement |
| SLVT share of cells | <= 35% | 9.4% | placement |
| RVT share of cells | >= 30% | 72.5% | placement |
| latency, first input beat to first output beat | <= 130 cycles | 115 cycles | bench, workload run |
| new samples a 16-cycle block | >= 48 - E = 44 | 44 | bench, workload run |
| edge taps | 2 to 4 | 4 | bench, ID register |
| cells | about 52,000 (estimate) | 41,986 synthesized, 44,483 placed | synthesis, placement |
| utilization at the floorplan | 53% | 53.0% | floorplan report |
| outline | about 2.2:1, long edge south | core 186.5 x 84.8 um (2.20:1), die 190.8 x 89.1 um | floorplan report |
| scan chains | 7 clk_core within 5%, 1 clk_cfg | 1,360 each (0.0%), 191 | scan chain report |
| clk_cfg 200 MHz, hold at FF, I/O budgets, IR drop, DRC, LVS | see limits | not run yet | |

## Cells by unit

Synthesis at 888.889 ps, SS, commit eb336d0 (`EDGE_TAPS` = 4), against the
plan's estimate. `EDGE_TAPS` was set to 4 because the first synthesis gave
38,378 cells at two edge taps and 41,986 at four, nearer the planned
52,000. The count stays 19% under the plan; nothing was added to reach it.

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

## What is closed and what is open

Closed at commit eb336d0:
- specification (`spec/cde_slice.rst`), interface (`doc/interface.rst`),
  design review table (`doc/design_review.rst`);
- reference model with its self-tests;
- RTL of every unit at full size, with unit benches;
- the top-level bench (7 runs) at both edge-tap counts;
- constraints for `func` and `shift`;
- synthesis, floorplan, scan insertion and placement with the trial bar met.

Open:
- clock trees, routing, GDS and a whole sign-off run;
- coverage and mutants;
- hand-off views.

## Building and testing

The test command is `make test`; CI (`.ci/run`) calls it. It runs the
model's self-tests, the sign-off's lock, design and bench checks, the
project's own bench at two edge taps, the flow through global placement
with its checks, the equivalence proof of that netlist, and `signoff run
--early` on the placed layout.

Other targets: `make synth`, `make place`, `make picture`, `make
synth-edge2`. Build outputs go to `build/`, which may be a link to a cache
folder.

The project needs the machine's sign-off command `signoff`, the tools
listed in `tools/README.rst` (synthesis, place and route, simulation,
equivalence), Verilator, OpenROAD for pictures, KLayout and Python 3.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the register files' pins |
| `tb/` | the top-level bench |
| `tests/` | vector generator, vectors (`tests/cases/`, generated), unit benches, the bench script |
| `model/` | the bit-exact reference model and its self-tests |
| `constraints/` | one SDC per mode |
| `flow/` | the layout's Tcl library |
| `tools/` | the tool layer: commands, options, synthesis script |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `spec/`, `doc/` | specification, interface, design review |
| `runs/` | run records |
