# release 2.2's flow settings, read after flow/settings.tcl: the 1.25 GHz grade's, and repair that keeps the
# synthesized logic.

source [file join [file dirname [info script]] .. .. grade 1g25 flow_settings.tcl]

# Repair sizes and buffers but rebuilds no cone of logic. With rebuilding, the placement's repair took the
# worst setup slack from +6.4 ps to +33.7 ps for 3.4 % more area, and the layout ended with 7,240 rebuilt
# cells against release 2.0's 5,027: its standard cells drew 43.58 mW on the workload at TT, over release
# 2.1's 43.24 mW, and the extra 0.74 mW sat in the top's combinational cells. Keeping the logic met setup
# at the flow's 10 ps margin and drew 42.94 mW (run record 17). The tool holds the setting with a loaded
# design, so it is set each time a stage reads one.
proc keep_synthesized_logic {args} {
  set_opt_config -keep_logic 1
}
trace add execution read_db leave keep_synthesized_logic
trace add execution link_design leave keep_synthesized_logic

# A register-file gate may delay the other loads of the tree net that feeds it by at most this share of the
# clock's period: 4 ps at 800 ps, under the tree builder's own skew of about 5 ps, so that the gates leave
# the registers' spread as built; 25 ps on clk_cfg, whose registers may spread over 250 ps.
set macro_clock_feed_share 0.005
