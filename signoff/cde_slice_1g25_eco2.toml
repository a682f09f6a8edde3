include = "signoff/cde_slice_1g25.limits.toml"
# release 2.1: release 2.0 with ERR_SAT, its RTL and bench copied and patched by make eco2-src
design = "eco/eco2/design.json"

[files]
synth = "build/cde_slice_1g25_eco2/1_synth.v"
def = "build/cde_slice_1g25_eco2/eco_final.def"
gds = "build/cde_slice_1g25_eco2/eco_final.gds"

# A metal-only change: release 2.0's final layout keeps its cells, places and fill (base_layers), its
# boundary, and every wire on the layers that the change does not name.
# The change routes its nets on metal 2 to 4 with pin access on metal 1 (flow/eco2): a net that loses a pin is
# routed anew and had its wires there, a net that gains one keeps its wires and gains a branch there. The
# detailed router still moved three neighbouring nets and one touched net onto metal 5 to 7 at five places
# (run record 16), so the change needs metal 1 to 7 and vias 1 to 6. [frozen] names what stays: the cells,
# places and fill (base_layers), the boundary, and every shape on vias 7 and 8 and metals 8 and 9.
[frozen]
start = "build/cde_slice_1g25/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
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
from = ["u_ctrl.swap_ack", "u_ctrl.clear_prev", "u_ctrl.core_err", "spare_td0_19"]
reason = "the swap and clear acknowledges (clear_prev drives err_clr_ack) and the three sticky error levels, each through a two-flop synchronizer in u_cfg; spare_td0_19 is core_err[2] (ERR_SAT), whose synchronizer is spare_cmul0_18 and spare_cmul0_19 (eco/eco2/change.txt, reports/assign.txt)"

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
from = ["u_cfg.err_clr_mask", "spare_cmul1_18"]
reason = "err_clr_mask is held by u_cfg while err_clr_req is high, and clk_core uses it only in the cycle of the synchronized request's rise; spare_cmul1_18 is its third bit, err_clr_mask[2] (ERR_CLEAR bit 8)"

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


# Release 2.1's own checks, each planted with a fault that it must find, on release 2.1's layout.
[[fault]]
name = "eco2_start_not_released"
build = "sed -i '1s/$/ /' build/cde_slice_1g25/6_final.def"
command = "python3 checks/release_start.py eco/release_2.0.manifest build/cde_slice_1g25"
says = "differ from the release"
needs = ["build/cde_slice_1g25/6_final.v", "build/cde_slice_1g25/6_final.def", "build/cde_slice_1g25/6_final.spef"]

[[fault]]
name = "eco2_synth_unit_changed"
build = '''sed -i '0,/^ *AND2x2_ASAP7_75t_R \\u_fft\./s//  OR2x2_ASAP7_75t_R \\u_fft./' build/cde_slice_1g25_eco2/1_synth.v'''
command = "python3 checks/synth_units.py build/cde_slice_1g25/1_synth.v build/cde_slice_1g25_eco2/1_synth.v --changed u_sum,u_oro,u_ctrl,u_cfg --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
says = "expected identical"
needs = ["build/cde_slice_1g25/1_synth.v", "build/cde_slice_1g25_eco2/1_synth.v"]

[[fault]]
name = "eco2_spare_used_drives_nothing"
build = "cp build/cde_slice_1g25/6_final.def build/cde_slice_1g25_eco2/eco_final.def"
command = "python3 checks/spares.py build/cde_slice_1g25_eco2/eco_final.def --used build/cde_slice_1g25_eco2/change_resolved.txt"
says = "drives nothing"
needs = ["build/cde_slice_1g25/6_final.def", "build/cde_slice_1g25_eco2/eco_final.def", "build/cde_slice_1g25_eco2/change_resolved.txt"]
release = true

[[fault]]
name = "eco2_scan_chains_flop_not_named"
build = "sed -i '/register=u_oro.read_sat/d' build/cde_slice_1g25_eco2/change_resolved.txt"
command = "python3 checks/scan_chains.py build/cde_slice_1g25_eco2/eco_final.def --used build/cde_slice_1g25_eco2/change_resolved.txt"
says = "flops are on no chain"
needs = ["build/cde_slice_1g25_eco2/eco_final.def", "build/cde_slice_1g25_eco2/change_resolved.txt"]
release = true

# One of the change's own gates turned from NOR2 to OR2 (spare_sum0_10, the OR of a lane's overflow and
# underflow). eqcheck then finds the difference at u_sum.block_sat but gives no answer (exit 2, "registers that
# no name pairs"), as it does for the first AND2 of u_ifft turned to OR2; the script fails either way, on
# "equiv: FAIL:". Why its pairing falls back on these netlists is not analysed (run record 16).
[[fault]]
name = "eco2_equivalence_one_gate"
build = "grep -q '^ NOR2x1_ASAP7_75t_R spare_sum0_10 ' build/cde_slice_1g25_eco2/eco_final.v && sed -i 's/^ NOR2x1_ASAP7_75t_R spare_sum0_10 / OR2x2_ASAP7_75t_R spare_sum0_10 /' build/cde_slice_1g25_eco2/eco_final.v"
command = "make eco2-equiv-layout"
says = "equiv: FAIL:"
needs = ["build/cde_slice_1g25_eco2/eco_final.v", "build/cde_slice_1g25_eco2/1_synth.v"]
release = true

[[fault]]
name = "eco2_clock_tree_slow_leaf"
build = "python3 tests/faults/spef_fault.py build/cde_slice_1g25_eco2/eco_final.spef clknet_leaf_0_clk_core"
command = "CDE_CORE_PERIOD_PS=800 CHECK_DEF=build/cde_slice_1g25_eco2/eco_final.def CHECK_SPEF=build/cde_slice_1g25_eco2/eco_final.spef openroad -no_init -exit checks/clock_tree.tcl"
says = "fail: clk_core skew"
needs = ["build/cde_slice_1g25_eco2/eco_final.def", "build/cde_slice_1g25_eco2/eco_final.spef"]
release = true

[[fault]]
name = "eco2_floorplan_signal_on_m8"
build = "python3 tests/faults/def_fault.py wire-m8 build/cde_slice_1g25_eco2/eco_final.def"
command = "python3 checks/floorplan.py --floorplan build/cde_slice_1g25/2_floorplan.def --placed build/cde_slice_1g25_eco2/eco_final.def --settings flow/settings.tcl --utilization 53 62 --used build/cde_slice_1g25_eco2/change_resolved.txt"
says = "signal nets are routed above M7"
needs = ["build/cde_slice_1g25/2_floorplan.def", "build/cde_slice_1g25_eco2/eco_final.def", "build/cde_slice_1g25_eco2/change_resolved.txt"]
release = true
