# settings of the metal-only change, on top of the flow's own (flow/settings.tcl) and the ECO's (flow/eco)

# The change reroutes only the nets whose pins it moves, on metal 2 to metal 4 (metal 1 reaches the pins).
# Every net that it touches has its wires on metal 1 to 4 in release 2.0 (flow/eco2/assign.py holds
# this), so no wire above metal 4 is taken up or laid, and metal 5 to 9 and vias 4 to 8 keep their masks.
set eco2_top_metal 4
set eco2_closed_layers M[expr {$eco2_top_metal + 1}]-M7
