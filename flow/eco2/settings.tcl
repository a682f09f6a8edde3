# settings of the metal-only change, on top of the flow's own (flow/settings.tcl) and the ECO's (flow/eco)

# The change routes only the nets whose pins it moves, on metal 1 to metal 4. A net that loses a pin (a tie
# net, the old net of a moved pin) is routed anew, and has its wires on metal 1 to 4 in release 2.0
# (flow/eco2/assign.py holds this); a net that only gains a pin keeps its wires and gains a branch there.
# So no wire above metal 4 is taken up or laid, and metal 5 to 9 and vias 4 to 8 keep their masks.
set eco2_top_metal 4
set eco2_layers M2-M$eco2_top_metal
