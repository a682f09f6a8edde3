include = ["signoff/cde_slice.limits.toml", "eco/eco1/frozen_except.toml"]
# release 1.1: the patched RTL and bench, copied and patched by make eco-src
design = "eco/eco1/design.json"

# the ECO's layout, and the patched RTL's synthesis, so that equivalence proves the ECO against the new RTL
[files]
synth = "build/cde_slice_eco1/1_synth.v"
def = "build/cde_slice_eco1/eco_final.def"
gds = "build/cde_slice_eco1/eco_final.gds"

# The ECO starts from release 1.0's final database and keeps its ports, pins, outline, placement and clock tree.
# The exceptions, the swept gates and the added registers by name, are written from the ECO's own comparison
# of the two layouts into eco/eco1/frozen_except.toml (flow/eco/frozen_except.py).
[frozen]
start = "build/cde_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own targets, derived in run record 13 from the patch's synthesized size: 419 gates in the
# changed endpoints' cones and 8 new registers (427 cells), which touch 722 nets.
# Cells added: the patch, plus a tenth for repair buffers.
[[goal]]
figure = "cells_added"
max = 469

# Nets rerouted: those the patch touches, plus half again for the neighbours that the router moves aside.
[[goal]]
figure = "nets_rerouted"
max = 1083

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
from = ["u_cfg.request_page", "u_cfg.request_made", "u_cfg.g_tap_page[*].taps"]
reason = "swap_page, swap_valid and swap_taps are chosen a clk_cfg cycle before swap_req rises and held until the next request starts, and clk_core loads them on the rise of the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.cur_tag"]
reason = "the tag of the core's new blocks (page, page-valid) crosses to u_cfg as two levels, each through a two-flop synchronizer, for the restore of the page after a reset of clk_core alone"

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

# The ECO's own checks, each planted with a fault that it must find, on the ECO's layout and on its start.
[[fault]]
name = "eco_start_not_released"
build = "sed -i '1s/$/ /' build/cde_slice/6_final.def"
command = "python3 checks/release_start.py eco/release_1.0.manifest build/cde_slice"
says = "differ from the release"
needs = ["build/cde_slice/6_final.v", "build/cde_slice/6_final.def", "build/cde_slice/6_final.spef"]

[[fault]]
name = "eco_scan_chain_cut"
build = "python3 tests/faults/def_fault.py cut-chain build/cde_slice_eco1/eco_final.def"
command = "python3 checks/scan_chains.py build/cde_slice_eco1/eco_final.def"
says = "the chain reaches nothing"
needs = ["build/cde_slice_eco1/eco_final.def"]

[[fault]]
name = "eco_reset_check_missing_reset"
patch = "tests/faults/oro_no_reset.patch"
command = "make eco-xcheck"
says = "FAIL rtl idle out_valid: x or z"
needs = ["build/cde_slice_eco1/1_synth.v"]

[[fault]]
name = "eco_equivalence_one_gate"
build = '''sed -i '0,/^ AND2x2_ASAP7_75t_\(R\|L\|SL\) /s// OR2x2_ASAP7_75t_\1 /' build/cde_slice_eco1/eco_final.v'''
command = "make eco-equiv-layout"
says = "FAIL: not equivalent"
needs = ["build/cde_slice_eco1/eco_final.v", "build/cde_slice_eco1/1_synth.v"]
release = true

[[fault]]
name = "eco_scan_flush_chain_crossed"
build = "python3 tests/scan/break_chain.py build/cde_slice_eco1/eco_final.v build/cde_slice_eco1/eco_final.v"
command = "tests/scan/run.sh build/cde_slice_eco1/eco_final.v build/fault_scan_eco 1"
says = "FAIL flush"
needs = ["build/cde_slice_eco1/eco_final.v"]
release = true

[[fault]]
name = "eco_vt_mix_all_slvt"
build = "python3 tests/faults/def_fault.py slvt build/cde_slice_eco1/eco_final.def"
command = "python3 checks/vt_mix.py build/cde_slice_eco1/eco_final.def"
says = "FAIL vt_mix"
needs = ["build/cde_slice_eco1/eco_final.def"]
release = true

[[fault]]
name = "eco_clock_tree_slow_leaf"
build = "python3 tests/faults/spef_fault.py build/cde_slice_eco1/eco_final.spef clknet_leaf_0_clk_core"
command = "CHECK_DEF=build/cde_slice_eco1/eco_final.def CHECK_SPEF=build/cde_slice_eco1/eco_final.spef openroad -no_init -exit checks/clock_tree.tcl"
says = "fail: clk_core skew"
needs = ["build/cde_slice_eco1/eco_final.def", "build/cde_slice_eco1/eco_final.spef"]
release = true

[[fault]]
name = "eco_views_arc_deleted"
build = "python3 tests/faults/views_damage.py arc-deleted build/cde_slice_eco1/views build/views_damaged && cp build/views_damaged/* build/cde_slice_eco1/views/"
command = "python3 checks/views.py --views build/cde_slice_eco1/views --def build/cde_slice_eco1/eco_final.def"
says = "cfg_wdata[3] has no setup arc to clk_cfg"
needs = ["build/cde_slice_eco1/views/cde_slice.v", "build/cde_slice_eco1/views/cde_slice_SS.lib", "build/cde_slice_eco1/views/cde_slice_FF.lib", "build/cde_slice_eco1/views/cde_slice.lef", "build/cde_slice_eco1/eco_final.def"]
release = true
