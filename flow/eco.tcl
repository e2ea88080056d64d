# =====================================================================
# eco.tcl
# Timing ECO on the routed block by threshold swaps
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Extraction, in a session of its own
# ---------------------------------------------------------------------

# extract_parasitics drops the router's patches from the database, so the
# session that extracts writes only the SPEF. The kit has one set of
# extraction rules.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_routed.spef
  exit
}

# ---------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------

# Cells added after the tree, and the last repairs, reach their supplies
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

# Both corners read the one SPEF
set ::clock_tree_built 1
set ::flow_scan_free 1
source $::env(GAVIA_FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_0_routed.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_routed.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------
# Setup by threshold swaps on the worst paths
# ---------------------------------------------------------------------

# An SLVT cell has the LVT and RVT cell's footprint and pins, so the swap
# needs no placement or routing change and keeps the extracted wires.
# Sign-off's extraction reads a few ps worse than this session, hence the
# margin.
set margin 10.0
set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
              -slack_max $margin -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  set changed 0
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        continue
      }

      # Clock tree cells keep their threshold
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {$on_clock} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      $inst swapMaster $faster
      incr changed
    }
  }
  incr swapped $changed
  utl::info FLW 960 "ECO round $round: [llength $ends] endpoints within $margin ps, $changed cells to SLVT"
  if {$changed == 0} {
    break
  }
}
utl::info FLW 961 "ECO: $swapped cells swapped to SLVT"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
