# the 1.25 GHz grade's own flow settings, read after flow/settings.tcl

# clock tree: register clock pins get at most 30 ps of slew, and the builder aims at 4/5 of it (24 ps).
# With the kit's default the slew at a register reached 37.5 ps, and the extracted leaf wires spread the
# registers' arrivals over 38.8 ps, 41.6 ps with the register files, against the project's bound of 5 % of
# the 800 ps period (40 ps); with sharper edges the spread over every sink was 29.2 ps (run record 15)
set clock_tree_options {-max_sink_slew 30}
