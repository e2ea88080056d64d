# =====================================================================
# post_cts.tcl
# SRAM clocks, scan chains by leaf, cfg_clk insertion, then repair
# =====================================================================

sram_clocks_on BUFx12_ASAP7_75t_L

# The SDC measures the mean clock arrival once the tree exists, so it is
# read again here, from the source (the flow's copy is flattened).
set ::clock_tree_built 1
set ::flow_scan_free 1
source $::env(GAVIA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains again, now leaf by leaf (scan_chains.tcl), so that most
# shift hops launch and capture on one clock net and need no hold buffer.
# The old chain heads lose the head margin; the SDC read below gives it
# to the new ones.
set old_heads $::flow_scan_heads
source $::env(GAVIA_ROOT)/flow/scan_chains.tcl
scan_stitch leaf
set_clock_uncertainty -setup $::flow_setup_uncertainty $old_heads
set_clock_uncertainty -hold $::flow_hold_uncertainty $old_heads
estimate_parasitics -placement
repair_design_helper

match_insertion cfg_clk core_clk BUFx4_ASAP7_75t_L
detailed_placement

# The root driver, SRAM clock buffers and delay chain reach their supplies
# global_connect passes over dont_touch cells (the clock root driver and
# the cfg_clk delay chain), so they are released for it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# The port budgets follow the new cfg_clk arrival
source $::env(GAVIA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
