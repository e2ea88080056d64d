# =====================================================================
# floorplan.tcl
# Floorplan hook: outline report and scan flops
# =====================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
utl::info FLW 920 [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] \
  [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]

source $::env(GAVIA_ROOT)/flow/scan_replace.tcl
