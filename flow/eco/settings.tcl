# settings of the ECO stage, on top of the flow's own (flow/settings.tcl)

# new cells and nets take the ECO's name in front of the synthesized name; new registers keep theirs,
# which the equivalence and sign-off checks pair with the RTL
set eco_prefix $::env(ECO_PREFIX)

# new cells are RVT, as the threshold plan wants for cells with slack; new registers are the scan flop
set eco_vt_tag R
set eco_register_master SDFHx1_ASAP7_75t_R

# first places of new cells: each goes to the mean place of the pins on its nets, ten rounds, so that
# chains of new gates spread between their fixed ends. Nets with more pins than this (clocks, scan enable,
# resets) are left out of the mean, since they would pull every cell to the middle of the die.
set eco_place_rounds 10
set eco_place_net_limit 16

# fillers are cleared around each new cell's first place: the nearest run of abutting fillers as wide as
# the cell, in a window that starts at this half width and this many rows above and below, and doubles until
# it finds one. On release 1.1's patch, wider runs and more rows moved new cells further (largest move 8.0 to
# 9.6 um at twice the width, 4.1 um at the width and one row). Fillers that no new cell takes come back as they were.
set eco_clear_factor 1.0
set eco_clear_half_width 1.0
set eco_clear_rows 1
set eco_clear_growths 6
