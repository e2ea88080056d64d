# =====================================================================
# scan_stitch.tcl
# Stitches the scan flops into 16 chains by placement, after global
# placement. post_cts.tcl stitches them again by clock leaf once the
# tree is built.
# =====================================================================

source $::env(GAVIA_ROOT)/flow/scan_chains.tcl
scan_stitch strip
