include = "signoff/cde_slice_1g25.limits.toml"
# release 2.2: release 2.1's function at 1.25 GHz with the register files' clocks gated by their own access,
# its RTL and bench copied and patched by make lp-src (release 1.1's, 2.1's and rev/2.2's patches), laid out afresh
design = "rev/2.2/design.json"

[files]
synth = "build/cde_slice_1g25_lp/1_synth.v"
def = "build/cde_slice_1g25_lp/6_final.def"
gds = "build/cde_slice_1g25_lp/6_final.gds"

# Spare cells for metal-only changes are part of the grade's layout (flow/spares.tcl): 480 RVT cells named
# spare_<cluster>_<n> and 144 tie cells sparetie_<cluster>_<n>, every input tied low, every output free.
# No check needs an entry for them: structure, constrained, crossings and equiv pass with them in, and equiv
# compares the registers of the synthesized netlist, among which the 48 spare flops are not.

# Release 2.2 is a new layout in release 2.0's slot: the same die, pin shapes, places and order.
# Placement and clock tree are its own, so only the boundary is held to release 2.0's final layout.
[frozen]
start = "build/cde_slice_1g25/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
from = ["u_ctrl.swap_ack", "u_ctrl.clear_prev", "u_ctrl.core_err"]
reason = "the swap and clear acknowledges (clear_prev drives err_clr_ack) and the two sticky error levels, each through a two-flop synchronizer in u_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_swap_sync.q", "u_ctrl.u_clear_sync.q"]
reason = "the core's synchronized swap and clear requests go back to u_cfg, each through a two-flop synchronizer, so that u_cfg starts a new request only once the core sees the previous one low"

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

# Release 2.2's own target: the power on the workload at TT, on the [power] table above (the same workload,
# window, corner, feed points and register-file drop power as release 2.1's), at most 81.0 mW, against
# release 2.1's 88.12 mW. It rests on the register files' abstract Liberty models, so it is an estimate.
[[goal]]
figure = "power_mw"
max = 81.0

# Release 2.2's own checks, each planted with a fault that it must find, on release 2.2's layout.
[[fault]]
name = "lp_utilization_rows_doubled"
build = "python3 tests/faults/def_fault.py rows build/cde_slice_1g25_lp/2_floorplan.def"
command = "python3 checks/utilization.py build/cde_slice_1g25_lp/2_floorplan.def --min 53 --max 62"
says = "FAIL utilization"
needs = ["build/cde_slice_1g25_lp/2_floorplan.def"]

[[fault]]
name = "lp_floorplan_pin_on_north_edge"
build = "python3 tests/faults/def_fault.py pin-north build/cde_slice_1g25_lp/3_1_gpl.def --pin cfg_ack"
command = "python3 checks/floorplan.py --floorplan build/cde_slice_1g25_lp/2_floorplan.def --placed build/cde_slice_1g25_lp/3_1_gpl.def --settings flow/settings.tcl --utilization 53 62"
says = "pins on the north edge, first cfg_ack"
needs = ["build/cde_slice_1g25_lp/2_floorplan.def", "build/cde_slice_1g25_lp/3_1_gpl.def"]

[[fault]]
name = "lp_scan_chain_cut"
build = "python3 tests/faults/def_fault.py cut-chain build/cde_slice_1g25_lp/3_1_gpl.def"
command = "python3 checks/scan_chains.py build/cde_slice_1g25_lp/3_1_gpl.def"
says = "the chain reaches nothing"
needs = ["build/cde_slice_1g25_lp/3_1_gpl.def"]

[[fault]]
name = "lp_scan_flush_chain_crossed"
build = "python3 tests/scan/break_chain.py build/cde_slice_1g25_lp/3_1_gpl.v build/cde_slice_1g25_lp/3_1_gpl.v"
command = "tests/scan/run.sh build/cde_slice_1g25_lp/3_1_gpl.v build/fault_scan_lp 1"
says = "FAIL flush"
needs = ["build/cde_slice_1g25_lp/3_1_gpl.v"]

[[fault]]
name = "lp_reset_check_missing_reset"
patch = "tests/faults/oro_no_reset.patch"
command = "make lp-xcheck"
says = "FAIL rtl idle out_valid: x or z"
needs = ["build/cde_slice_1g25_lp/1_synth.v"]

[[fault]]
name = "lp_equivalence_one_gate"
build = '''sed -i '0,/^ AND2x2_ASAP7_75t_\(R\|L\|SL\) /s// OR2x2_ASAP7_75t_\1 /' build/cde_slice_1g25_lp/3_1_gpl.v'''
command = "make lp-equiv"
says = "FAIL: not equivalent"
# the proof's stages one by one: past 3 GB the sign-off copies a built file of over 1 MB only if a
# fault names it, and a folder named here brought none of them, so the proof ran out of time
needs = ["build/cde_slice_1g25_lp/3_1_gpl.v", "build/cde_slice_1g25_lp/synth.sha", "build/cde_slice_1g25_lp/verify/stages/hints.lec", "build/cde_slice_1g25_lp/verify/stages/ladder.txt",
  "build/cde_slice_1g25_lp/verify/stages/adders.v", "build/cde_slice_1g25_lp/verify/stages/cells.v", "build/cde_slice_1g25_lp/verify/stages/clean.v", "build/cde_slice_1g25_lp/verify/stages/filled.v", "build/cde_slice_1g25_lp/verify/stages/gathered.v", "build/cde_slice_1g25_lp/verify/stages/joined.v", "build/cde_slice_1g25_lp/verify/stages/mapped.v", "build/cde_slice_1g25_lp/verify/stages/merged.v", "build/cde_slice_1g25_lp/verify/stages/picked.v", "build/cde_slice_1g25_lp/verify/stages/read.v", "build/cde_slice_1g25_lp/verify/stages/sized.v", "build/cde_slice_1g25_lp/verify/stages/sums.v", "build/cde_slice_1g25_lp/verify/stages/tidied.v", "build/cde_slice_1g25_lp/verify/stages/w1.v", "build/cde_slice_1g25_lp/verify/stages/w2.v", "build/cde_slice_1g25_lp/verify/stages/w3.v", "build/cde_slice_1g25_lp/verify/stages/w4.v", "build/cde_slice_1g25_lp/verify/stages/w5.v", "build/cde_slice_1g25_lp/verify/stages/words.v"]
release = true

[[fault]]
name = "lp_vt_mix_all_slvt"
build = "python3 tests/faults/def_fault.py slvt build/cde_slice_1g25_lp/6_final.def"
command = "python3 checks/vt_mix.py build/cde_slice_1g25_lp/6_final.def"
says = "FAIL vt_mix"
needs = ["build/cde_slice_1g25_lp/6_final.def"]
release = true

[[fault]]
name = "lp_clock_tree_slow_leaf"
build = "python3 tests/faults/spef_fault.py build/cde_slice_1g25_lp/6_final.spef clknet_leaf_0_clk_core"
command = "CDE_CORE_PERIOD_PS=800 CHECK_DEF=build/cde_slice_1g25_lp/6_final.def CHECK_SPEF=build/cde_slice_1g25_lp/6_final.spef openroad -no_init -exit checks/clock_tree.tcl"
says = "fail: clk_core skew"
needs = ["build/cde_slice_1g25_lp/6_final.def", "build/cde_slice_1g25_lp/6_final.spef"]
release = true

[[fault]]
name = "lp_floorplan_signal_on_m8"
build = "python3 tests/faults/def_fault.py wire-m8 build/cde_slice_1g25_lp/6_final.def"
command = "python3 checks/floorplan.py --floorplan build/cde_slice_1g25_lp/2_floorplan.def --placed build/cde_slice_1g25_lp/6_final.def --settings flow/settings.tcl --utilization 53 62"
says = "signal nets are routed above M7"
needs = ["build/cde_slice_1g25_lp/2_floorplan.def", "build/cde_slice_1g25_lp/6_final.def"]
release = true

[[fault]]
name = "lp_views_arc_deleted"
build = "python3 tests/faults/views_damage.py arc-deleted build/cde_slice_1g25_lp/views build/views_damaged && cp build/views_damaged/* build/cde_slice_1g25_lp/views/"
command = "CDE_CORE_PERIOD_PS=800 python3 checks/views.py --views build/cde_slice_1g25_lp/views --def build/cde_slice_1g25_lp/6_final.def"
says = "cfg_wdata[3] has no setup arc to clk_cfg"
needs = ["build/cde_slice_1g25_lp/views/cde_slice.v", "build/cde_slice_1g25_lp/views/cde_slice_SS.lib", "build/cde_slice_1g25_lp/views/cde_slice_FF.lib", "build/cde_slice_1g25_lp/views/cde_slice.lef", "build/cde_slice_1g25_lp/6_final.def"]
release = true

[[fault]]
name = "lp_handoff_sdc_input_budget"
build = "tclsh tests/faults/sdc_budget.tcl build/cde_slice_1g25_lp/views/cde_slice_func_SS.sdc"
command = "make lp-handoff-sdc-qa HANDOFF_CASES=func:SS"
says = "apart -50.000 ps"
needs = ["build/cde_slice_1g25_lp/views/cde_slice.v", "build/cde_slice_1g25_lp/views/cde_slice_SS.spef", "build/cde_slice_1g25_lp/views/cde_slice_func_SS.sdc"]
release = true
