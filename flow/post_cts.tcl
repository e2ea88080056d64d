# =====================================================================
# post_cts.tcl
# Port budgets from the built tree, then repair
# =====================================================================

# The SDC measures the mean clock arrival once the tree exists, so it is
# read again here, from the source (the flow's copy is flattened).
set ::clock_tree_built 1
set ::flow_scan_free 1
source $::env(GAVIA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
