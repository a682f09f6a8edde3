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

# The project's own checks, each planted with a fault that it must find. The floorplan, placement and
# simulation checks run on the layout through global placement, as in CI; those on the routed layout
# or that take minutes run at a release.
[[fault]]
name = "utilization_rows_doubled"
build = "python3 tests/faults/def_fault.py rows build/cde_slice/2_floorplan.def"
command = "python3 checks/utilization.py build/cde_slice/2_floorplan.def"
says = "FAIL utilization"
needs = ["build/cde_slice/2_floorplan.def"]

[[fault]]
name = "floorplan_pin_on_north_edge"
build = "python3 tests/faults/def_fault.py pin-north build/cde_slice/3_1_gpl.def --pin cfg_ack"
command = "python3 checks/floorplan.py --floorplan build/cde_slice/2_floorplan.def --placed build/cde_slice/3_1_gpl.def --settings flow/settings.tcl"
says = "pins on the north edge, first cfg_ack"
needs = ["build/cde_slice/2_floorplan.def", "build/cde_slice/3_1_gpl.def"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/def_fault.py cut-chain build/cde_slice/3_1_gpl.def"
command = "python3 checks/scan_chains.py build/cde_slice/3_1_gpl.def"
says = "the chain reaches nothing"
needs = ["build/cde_slice/3_1_gpl.def"]

[[fault]]
name = "scan_flush_chain_crossed"
build = "python3 tests/scan/break_chain.py build/cde_slice/3_1_gpl.v build/cde_slice/3_1_gpl.v"
command = "tests/scan/run.sh build/cde_slice/3_1_gpl.v build/fault_scan 1"
says = "FAIL flush"
needs = ["build/cde_slice/3_1_gpl.v"]

[[fault]]
name = "reset_check_missing_reset"
patch = "tests/faults/oro_no_reset.patch"
command = "make xcheck"
says = "FAIL rtl idle out_valid: x or z"
needs = ["build/cde_slice/1_synth.v"]

[[fault]]
name = "equivalence_one_gate"
build = '''sed -i '0,/^ AND2x2_ASAP7_75t_\(R\|L\|SL\) /s// OR2x2_ASAP7_75t_\1 /' build/cde_slice/3_1_gpl.v'''
command = "make equiv"
says = "FAIL: not equivalent"
# the proof's stages one by one: past 3 GB the sign-off copies a built file of over 1 MB only if a
# fault names it, and a folder named here brought none of them, so the proof ran out of time
needs = ["build/cde_slice/3_1_gpl.v", "build/cde_slice/synth.sha", "build/cde_slice/verify/stages/hints.lec", "build/cde_slice/verify/stages/ladder.txt",
  "build/cde_slice/verify/stages/adders.v", "build/cde_slice/verify/stages/cells.v", "build/cde_slice/verify/stages/clean.v", "build/cde_slice/verify/stages/filled.v", "build/cde_slice/verify/stages/gathered.v", "build/cde_slice/verify/stages/joined.v", "build/cde_slice/verify/stages/mapped.v", "build/cde_slice/verify/stages/merged.v", "build/cde_slice/verify/stages/picked.v", "build/cde_slice/verify/stages/read.v", "build/cde_slice/verify/stages/sized.v", "build/cde_slice/verify/stages/sums.v", "build/cde_slice/verify/stages/swept.v", "build/cde_slice/verify/stages/tidied.v", "build/cde_slice/verify/stages/w1.v", "build/cde_slice/verify/stages/w2.v", "build/cde_slice/verify/stages/w3.v", "build/cde_slice/verify/stages/w4.v", "build/cde_slice/verify/stages/w5.v", "build/cde_slice/verify/stages/w6.v", "build/cde_slice/verify/stages/words.v"]
release = true

[[fault]]
name = "vt_mix_all_slvt"
build = "python3 tests/faults/def_fault.py slvt build/cde_slice/6_final.def"
command = "python3 checks/vt_mix.py build/cde_slice/6_final.def"
says = "FAIL vt_mix"
needs = ["build/cde_slice/6_final.def"]
release = true

[[fault]]
name = "clock_tree_slow_leaf"
build = "python3 tests/faults/spef_fault.py build/cde_slice/6_final.spef clknet_leaf_0_clk_core"
command = "CHECK_DEF=build/cde_slice/6_final.def CHECK_SPEF=build/cde_slice/6_final.spef openroad -no_init -exit checks/clock_tree.tcl"
says = "fail: clk_core skew"
needs = ["build/cde_slice/6_final.def", "build/cde_slice/6_final.spef"]
release = true

# the placed layout from before the tree stands in for the final one: the clock ports drive registers directly
[[fault]]
name = "clock_tree_not_built"
build = "cp build/cde_slice/3_place.def build/cde_slice/6_final.def"
command = "CHECK_DEF=build/cde_slice/6_final.def CHECK_SPEF=build/cde_slice/6_final.spef openroad -no_init -exit checks/clock_tree.tcl"
says = "straight from its port: no tree was built"
needs = ["build/cde_slice/3_place.def", "build/cde_slice/6_final.def", "build/cde_slice/6_final.spef"]
release = true

[[fault]]
name = "floorplan_signal_on_m8"
build = "python3 tests/faults/def_fault.py wire-m8 build/cde_slice/6_final.def"
command = "python3 checks/floorplan.py --floorplan build/cde_slice/2_floorplan.def --placed build/cde_slice/6_final.def --settings flow/settings.tcl"
says = "signal nets are routed above M7"
needs = ["build/cde_slice/2_floorplan.def", "build/cde_slice/6_final.def"]
release = true

# the hand-off views' own checks, on damaged copies of the final views
[[fault]]
name = "views_pin_on_north_edge"
build = "python3 tests/faults/views_damage.py pin-north build/cde_slice/views build/views_damaged && cp build/views_damaged/* build/cde_slice/views/"
command = "python3 checks/views.py --views build/cde_slice/views --def build/cde_slice/6_final.def"
says = "in_data[5] is on north"
needs = ["build/cde_slice/views/cde_slice.v", "build/cde_slice/views/cde_slice_SS.lib", "build/cde_slice/views/cde_slice_FF.lib", "build/cde_slice/views/cde_slice.lef", "build/cde_slice/6_final.def"]
release = true

[[fault]]
name = "views_arc_deleted"
build = "python3 tests/faults/views_damage.py arc-deleted build/cde_slice/views build/views_damaged && cp build/views_damaged/* build/cde_slice/views/"
command = "python3 checks/views.py --views build/cde_slice/views --def build/cde_slice/6_final.def"
says = "cfg_wdata[3] has no setup arc to clk_cfg"
needs = ["build/cde_slice/views/cde_slice.v", "build/cde_slice/views/cde_slice_SS.lib", "build/cde_slice/views/cde_slice_FF.lib", "build/cde_slice/views/cde_slice.lef", "build/cde_slice/6_final.def"]
release = true

[[fault]]
name = "handoff_sdc_input_budget"
build = "tclsh tests/faults/sdc_budget.tcl build/cde_slice/views/cde_slice_func_SS.sdc"
command = "make handoff-sdc-qa HANDOFF_CASES=func:SS"
says = "apart -50.000 ps"
needs = ["build/cde_slice/views/cde_slice.v", "build/cde_slice/views/cde_slice_SS.spef", "build/cde_slice/views/cde_slice_func_SS.sdc"]
release = true

# the project's clock-gating run on the two mutants that hold u_td's pipeline gate open,
# which the sign-off's bench cannot see from the ports
[[fault]]
name = "gating_td_valid_stuck"
patch = "tests/faults/mutant_93_td_valid.patch"
command = "bash tests/gating/run.sh 4"
says = "clock gate u_td.u_pipe_icg open"

[[fault]]
name = "gating_td_product_stuck"
patch = "tests/faults/mutant_103_td_product.patch"
command = "bash tests/gating/run.sh 4"
says = "clock gate u_td.u_pipe_icg open"
