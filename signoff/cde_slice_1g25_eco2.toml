include = "signoff/cde_slice_1g25.limits.toml"
# release 2.1: release 2.0 with ERR_SAT, its RTL and bench copied and patched by make eco2-src
design = "eco/eco2/design.json"

[files]
synth = "build/cde_slice_1g25_eco2/1_synth.v"
def = "build/cde_slice_1g25_eco2/eco_final.def"
gds = "build/cde_slice_1g25_eco2/eco_final.gds"

# A metal-only change: release 2.0's final layout keeps its cells, places and fill (base_layers), its
# boundary, and every wire on the layers that the change does not name.
# The change needs metal 1 to 4 and vias 1 to 3, the fewest that reach the cells' pins and cross the die:
# a net that loses a pin is routed anew and had its wires there, a net that gains one keeps its wires and
# gains a branch there (flow/eco2). [frozen] names what stays: the cells, places and fill (base_layers), the
# boundary, and every wire, via and fill shape on metal 5 to 9 and vias 4 to 8.
[frozen]
start = "build/cde_slice_1g25/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 is a metal-only change on release 2.0: spare cells rewired, no cell added, removed, moved or resized"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# clk_core's period comes from the grade: the constraints read it from CDE_CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/cde_slice_func.sdc"]
vars = { CDE_CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/cde_slice_shift.sdc"]
vars = { CDE_CORE_PERIOD_PS = "800" }

# The limits give the data and config budgets in functional mode only. In shift mode those ports still
# reach the D pins of scan flops, whose setup and hold arcs hold in every mode, so they keep a delay,
# and each delay needs a budget: the functional one, since the neighbours are the same.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# In functional mode the scan ports still reach the scan flops' SI pins, whose arcs hold whatever scan_en is.
# The tester keeps its shift share of the period, 4 of 10 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.first_stage", "u_rst_cfg.first_stage"]
modes = ["func"]
reason = "rst_n is asynchronous and enters each clock through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.swap_req", "u_cfg.err_clr_req"]
reason = "the swap and error-clear requests of the four-phase handshakes, each through a two-flop synchronizer in u_ctrl"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.swap_ack", "u_ctrl.clear_prev", "u_ctrl.core_err", "spare_td1_19"]
reason = "the swap and clear acknowledges (clear_prev drives err_clr_ack) and the three sticky error levels, each through a two-flop synchronizer in u_cfg; spare_td1_19 is core_err[2] (ERR_SAT), whose synchronizer is spare_fft7_19 and spare_fft7_18 (eco/eco2/change.txt, reports/assign.txt)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.request_page", "u_cfg.request_made", "u_cfg.g_tap_page[*].taps"]
reason = "swap_page, swap_valid and swap_taps are chosen a clk_cfg cycle before swap_req rises and held until the next request starts, and clk_core loads them on the rise of the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.cur_tag"]
reason = "the tag of the core's new blocks (page, page-valid) crosses to u_cfg as two levels, each through a two-flop synchronizer, for the restore of the page after a reset of clk_core alone"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.err_clr_mask", "spare_fft5_18"]
reason = "err_clr_mask is held by u_cfg while err_clr_req is high, and clk_core uses it only in the cycle of the synchronized request's rise; spare_fft5_18 is its third bit, err_clr_mask[2] (ERR_CLEAR bit 8)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# Drop analysis: the chip feeds each rail through bumps about 43 um apart, staggered by rail,
# each a 16 um pad over one M9 strap: three feed points on the strap under each pad.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [
  ["M9", 18.36, 15.1], ["M9", 18.36, 22.3], ["M9", 18.36, 29.5],
  ["M9", 61.56, 15.1], ["M9", 61.56, 22.3], ["M9", 61.56, 29.5],
  ["M9", 104.76, 15.1], ["M9", 104.76, 22.3], ["M9", 104.76, 29.5],
  ["M9", 147.96, 15.1], ["M9", 147.96, 22.3], ["M9", 147.96, 29.5],
  ["M9", 39.96, 59.6], ["M9", 39.96, 66.8], ["M9", 39.96, 74.0],
  ["M9", 83.16, 59.6], ["M9", 83.16, 66.8], ["M9", 83.16, 74.0],
  ["M9", 126.36, 59.6], ["M9", 126.36, 66.8], ["M9", 126.36, 74.0],
  ["M9", 169.56, 59.6], ["M9", 169.56, 66.8], ["M9", 169.56, 74.0],
]
sources.VSS = [
  ["M9", 7.56, 15.1], ["M9", 7.56, 22.3], ["M9", 7.56, 29.5],
  ["M9", 50.76, 15.1], ["M9", 50.76, 22.3], ["M9", 50.76, 29.5],
  ["M9", 93.96, 15.1], ["M9", 93.96, 22.3], ["M9", 93.96, 29.5],
  ["M9", 137.16, 15.1], ["M9", 137.16, 22.3], ["M9", 137.16, 29.5],
  ["M9", 180.36, 15.1], ["M9", 180.36, 22.3], ["M9", 180.36, 29.5],
  ["M9", 29.16, 59.6], ["M9", 29.16, 66.8], ["M9", 29.16, 74.0],
  ["M9", 72.36, 59.6], ["M9", 72.36, 66.8], ["M9", 72.36, 74.0],
  ["M9", 115.56, 59.6], ["M9", 115.56, 66.8], ["M9", 115.56, 74.0],
  ["M9", 158.76, 59.6], ["M9", 158.76, 66.8], ["M9", 158.76, 74.0],
]

