include = "signoff/cde_slice.limits.toml"
design = "design.json"

[files]
synth = "build/cde_slice/1_synth.v"
def = "build/cde_slice/6_final.def"
gds = "build/cde_slice/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cde_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cde_slice_shift.sdc"]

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
from = ["u_ctrl.swap_ack", "u_ctrl.clear_prev", "u_ctrl.core_err"]
reason = "the swap and clear acknowledges (clear_prev drives err_clr_ack) and the two sticky error levels, each through a two-flop synchronizer in u_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.active_page", "u_cfg.g_tap_page[*].taps"]
reason = "swap_page and swap_taps are held by u_cfg while swap_req is high, and clk_core loads them on the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.err_clr_mask"]
reason = "err_clr_mask is held by u_cfg while err_clr_req is high, and clk_core uses it only in the cycle of the synchronized request's rise"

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
