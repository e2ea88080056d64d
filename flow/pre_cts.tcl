# =====================================================================
# pre_cts.tcl
# Clock wire estimate before the tree is built
# =====================================================================

# The platform estimates clock wires at 51 ohm/um, and the tree routes
# on M5 and above at 19, so the stock estimate overbuilds the tree.
set_wire_rc -clock -layer M5
