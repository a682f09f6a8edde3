set design cde_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set thread_count $::env(PNR_THREADS)

# libraries
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}

# the slow corner for setup; hold is repaired after the clock tree
set corner SS
# from the clock tree on, setup at SS and hold at FF. The kit has one set of RC rules,
# so the fast corner's minimum RC is that set too, as in the sign-off's extraction.
set timing_corners {slow SS fast FF}

# cells the flow never chooses
# xp and x1p sizes crowd the pins (stock kit setting), DFFHQx4 has no scan twin,
# wider clock gates and scan flops would undo the scan and clock-gate plan
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFL* DFFASR* DHL* DLL*
  SDFL* SDFHx2* SDFHx3* SDFHx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# routing: signals stay on M7 and below, M8 and M9 carry power alone;
# M1 holds the cells' pins and rails, so routes start on M2, and clocks on M4 for their lower resistance
set signal_layers M2-M7
set clock_layers M4-M7

# floorplan
set core_utilization 0.53
set core_aspect 2.2
# the core fixed at RTL freeze, width and height in um. A speed grade keeps it (FIXED_OUTLINE = 1),
# so that either grade fits the same slot of the chip, whatever its own netlist's area.
set frozen_core_size {186.462 84.780}
# die margin of 2.16 um: a whole number of rows (0.27), sites (0.054) and M4 and M5 tracks (0.048)
set die_margin 2.16
# grid on which macros are put: it keeps their M4 pins on M4 tracks and their edges on rows
set macro_grid 2.16
set site asap7sc7p5t
set row_height 0.27

# taps: the kit allows a cell 30 um from a tap along each well
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# taps also end every row; for the core estimate each row counts its two ends and one tap every tap distance,
# and the floorplan report gives the area that tapcell placed
set tap_ends_per_row 2

# strip along the south edge for the port flops and their buffers, 20 rows
set port_strip_height 5.4

# macro row, west to east: instance name, x of the macro centre as a share of the core width,
# and the side its pins face. MY mirrors the pins from west to east. The history banks stand
# about 20 um apart for u_hist and u_td, and every row piece beside a macro is over 14 um long,
# since shorter ones get no tap.
set south_macros {
  {iro_ram   0.13 west}
  {hist0_ram 0.38 east}
  {hist1_ram 0.54 west}
  {oro_ram   0.79 east}
}
# u_coef_ram sits on the north edge, pins west toward u_cmul, which takes the centre
set north_macros {
  {coef_ram  0.53 west}
}

# the 128x64 register file's M4 supply bars stand 24 nm from its pins. Where an M5 track crosses a pin,
# the router drops a via into it, and the via's M4 enclosure shorts the bar: the pins are reached on M4 alone.
set pin_via_keepout_masters {fakeregfile_128x64}
set pin_via_keepout 0.048

# rows are cut 1.08 um beside a macro and 0.54 um above and below it, which keeps cells off its pin edge
set macro_row_halo_x 1.08
set macro_row_halo_y 0.54

# on the pin side, a band where the placer puts no logic is left for hold buffers:
# five BUFx2 (0.0875 um2) for each input pin, filled to 50%
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_R
set hold_band_fill 0.5

# pins: the south edge carries the data buses on M5, the west edge the rest on M4
set pin_layer_south M5
set pin_layer_west M4
# west edge from south to north: reset and scan, clocks, config port, as shares of the edge
set west_pin_bands {
  {reset_scan 0.05 0.30}
  {clocks     0.45 0.55}
  {config     0.65 0.95}
}

# scan
set scan_master_base SDFHx1_ASAP7_75t
set core_chains 7
set core_clock clk_core
set cfg_clock clk_cfg
set scan_enable_port scan_en
# inputs that no clock times: a flop that takes one directly is a synchronizer's first stage
set async_ports {rst_n}
# gates searched before a flop's data pin for such a source: a reset gate and an inverter or two
set sync_cone_depth 3
# flops are ordered in bands of this height, each band west to east then back
set scan_band_height 10.8
# chains end on flops that the reset sets; the reset is held for the shortest pulse of the specification,
# four clk_cfg cycles (20 ns), counted as four edges of each clock
set reset_port rst_n
set reset_cycles 4

# power grid
set supply_net VDD
set ground_net VSS
# M1 and M2 rails on every row, as the cells' supply pins run
set rail_width 0.018
# M5 and M6 straps as the stock kit grid has them: the vias down to M2 stand on M5
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
# M7 straps of 0.544 um, the width that passed the sign-off deck, every second M6 pitch
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.7
# M8 and M9 mesh of 1.6 um straps, the width that passed the sign-off deck; the M9 straps are the block's
# supply pins. Each net every 7.2 um from 5.4 um in (VSS at 7.56 um, VDD 3.6 um east of it), so every bump,
# 43.2 um from the next of its net and 10.8 um from the other net's, stands on a strap of its net.
# At a pitch of 21.6 um the mesh alone dropped 2 to 3 % at 76 mW.
set mesh_width 1.6
set mesh_pitch 7.2
set mesh_offset 5.4
# via cut pitches that pass the deck: V6 spacing and the M8-M9 stack
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
# M8 and M9 have no resistance in the platform: the extraction rules' values, in the units of its other layers
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
# macro power pins are M4 bars that M5 straps cross; the macro grid stays inside the rows' halo
set macro_grid_halo 0.5
# the register files draw up to 9.2 mW each in the drop analysis, over ten times the cells' density.
# Their own M5 straps of 0.216 um, each net every 1.2 um: 13 across the 8.36 um macro, 0.58 um in from
# each edge, clear of the pin column; VSS over the middle of the bars, VDD 0.6 um to either side
set macro_m5_width 0.216
set macro_m5_pitch 1.2
set macro_m5_offset 0.58

# port buffers in RVT, as the threshold plan wants for cells with slack; x4 matches the sign-off's driver
set port_buffer_master BUFx4_ASAP7_75t_R

# placement: a target density a little over the 53 % start spreads the cells over the whole core
# and leaves room near them for repair buffers
set place_density 0.62
# the clock tree is built from M5 wires, not the platform's estimate of 51 ohm per um
set clock_wire_layer M5

# clock tree
set macro_clock_pin_names {wclk rclk}
set clock_gate_pattern {^ICG}
# each register file clock pin gets this buffer, the tree's leaf cell, and tries the 48 tree nets nearest it:
# with 16, the nearest were all leaf nets, and two files were clocked 42 ps before the registers' mean
set macro_clock_buffer BUFx4f_ASAP7_75t_R
set macro_clock_feeds 48
# a pin still more than 8 ps early gets up to three more buffers in front of its own, about 15 ps each
set macro_clock_early 8
set macro_clock_delay_stages 3
# skew bound of the tree: the sign-off holds port registers to 5 % of the period (44 ps) about the mean arrival
set clock_max_skew 25
# further options of the tree builder, none at 1.125 GHz
set clock_tree_options {}
# hold is aimed 10 ps past zero for the step from estimated to extracted wires
set hold_margin 10
# setup is aimed 10 ps past zero at the clock tree, for the detours of routing
set setup_margin 10

# threshold recovery on the routed database: LVT and SLVT cells return to their RVT twins where the slack
# allows, to cut leakage
set recover_target_tag R
# SLVT first: at TT one of its cells leaks about ten times an LVT cell and a hundred times an RVT one
set recover_order {SL L}
# a cell is tried only with this much setup slack over setup_margin, in ps:
# about what one gate gains in delay from SLVT to RVT at SS (8 to 18 ps in the kit's tables at mid slew and load)
set recover_slack_guard 10
# cells in the first and in the largest batch
set recover_batch 2000

# fill: the kit's plain fillers of two sites and one, in every threshold flavor, since a gap takes the implant
# of the cells beside it; no decap cells, which could break spacing to wires
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# pictures: cells show at 0.1 um a pixel; the congestion map, at 0.3 um a pixel, is about 640 by 300 pixels
# and small enough to keep in the repository
set picture_resolution 0.1
set congestion_resolution 0.3

# spare cells for metal-only changes, added by flow/spares.tcl after global placement (flow/place.tcl)
# when SPARE_CELLS is 1.
# Share of the placed cells: 1 %, counted on release 1.0's 48,010 placed cells, in clusters of 20,
# so 24 clusters and 480 spares
set spare_share 0.01
set spare_placed_cells 48010
set spare_cluster_size 20
# mix of a cluster, RVT as the threshold plan wants for cells with slack: the kit has no 2:1 mux, so AO22
# with one spare inverter on the select makes one; two scan flops for a register that a change adds
set spare_mix {
  {INVx2_ASAP7_75t_R   4}
  {NAND2x1_ASAP7_75t_R 4}
  {NOR2x1_ASAP7_75t_R  4}
  {AO22x1_ASAP7_75t_R  3}
  {BUFx2_ASAP7_75t_R   3}
  {SDFHx1_ASAP7_75t_R  2}
}
# every input, a spare flop's clock among them, is tied low: the outputs stay still, and a flop so tied
# loads no clock tree. One tie cell for each 8 input pins of a cluster, 6 to a cluster of 43 pins,
# keeps each tie net short and its fanout modest
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_fanout 8
# where clusters go: each unit's placed cells are split by x into columns of equal count, and each column
# by y into rows, and a cluster takes the middle cell of each part. Name, instance, columns and rows:
# the transforms get 8 each over their halves, the time-domain FIR 3, the multiplier 3 along the north
# centre, and the output end, the summer and output reorder, one each near the output pins
set spare_units {
  {fft  u_fft  4 2}
  {ifft u_ifft 4 2}
  {td   u_td   3 1}
  {cmul u_cmul 3 1}
  {sum  u_sum  1 1}
  {oro  u_oro  1 1}
}
# a cluster's cells are set side by side in rows of at most this width, centred on its place;
# the detailed placement then puts each on a free site nearby
set spare_cluster_width 2.7

# a speed grade's own settings, which replace some of those above (grade.mk)
if {[info exists ::env(GRADE_FLOW_SETTINGS)] && $::env(GRADE_FLOW_SETTINGS) ne ""} {
  source $::env(GRADE_FLOW_SETTINGS)
}
