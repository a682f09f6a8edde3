# times in ps, loads in fF, as in the kit's Liberty

# clk_core's period comes from the speed grade: 888.889 ps for 1.125 GHz, unless the grade sets another
if {[info exists ::env(CDE_CORE_PERIOD_PS)] && $::env(CDE_CORE_PERIOD_PS) ne ""} {
  set core_period $::env(CDE_CORE_PERIOD_PS)
} else {
  set core_period 888.889
}

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the register files have a typical view only, so they take twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan shift is off in functional mode
# the flow may set cde_scan_en_free to 1, so that the paths from scan_en are timed and repaired too
if {![info exists ::cde_scan_en_free] || !$::cde_scan_en_free} {
  # scan_en is held low by the tester in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# data in: the distributor sits in the adjacent channel
set_input_delay {*}$core_outside -max 355 [get_ports in_*]
set_input_delay {*}$core_outside -min 0 [get_ports in_*]

# data out: the combiner is farther along the spine
set_output_delay {*}$core_outside -max 400 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# config port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_outside -max 2500 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2500 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# scan ports
# the tester keeps its shift share of the period, 4 of 10 ns
set scan_share 0.4
set core_scan [expr {$scan_share * $core_period}]
set cfg_scan [expr {$scan_share * 5000}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_scan $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max $cfg_scan [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max $cfg_scan [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# scan_en reaches registers of both clocks
set_input_delay {*}$core_outside -max $core_scan [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_outside -max $cfg_scan -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]

# crossings
# a held word is loaded two core cycles or more after its request changes, so one core cycle bounds every crossing path
set crossing_bound $core_period

# clk_cfg to clk_core: swap and clear requests through two-flop synchronizers, and the held words they qualify
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core] $crossing_bound
# a synchronizer's first stage has no hold relation to the other clock
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# clk_core to clk_cfg: acknowledges and sticky error levels, each through a two-flop synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg] $crossing_bound
# a synchronizer's first stage has no hold relation to the other clock
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# reset
# rst_n is asynchronous and reaches only the reset synchronizers of both clocks.
# An arrival at each clock's edge gives the timer a start for the bound below, which replaces it.
set_input_delay 0 -clock clk_core [get_ports rst_n]
set_input_delay 0 -clock clk_cfg -add_delay [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $crossing_bound
# the reset synchronizer's first stage has no hold relation to the pin
set_false_path -hold -from [get_ports rst_n]
