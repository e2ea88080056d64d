# =====================================================================
# scan_stitch.tcl
# Spare cells, then 16 scan chains by placement
# =====================================================================

# The spares come first, so that their flops are stitched like the rest.
# post_cts.tcl stitches the chains again by clock leaf once the tree is
# built.
source $::env(GAVIA_ROOT)/flow/spares.tcl
source $::env(GAVIA_ROOT)/flow/scan_chains.tcl
scan_stitch strip
