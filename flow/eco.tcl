# =====================================================================
# eco.tcl
# Routed-block ECO: slew, hold buffers, threshold swaps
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
# Slew and capacitance, and hold, on the routed block
# ---------------------------------------------------------------------

# The global route stage's setup repair removes buffers (run R25: two scan
# enable branches merged into one net of 120 SE pins, 154 fF on a BUFx12f,
# 0.59 ns of slew at sign-off), and no slew repair follows it there. Where
# this session, with the extracted wires, sees any slew or capacitance
# over its limit, repair_design buffers the net again.
set electrical_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 968 "ECO: $electrical_faults slew or capacitance violations before repair"
set eco_electrical [expr {$electrical_faults > 0}]

# Detailed routing can shorten a path below the hold that repair left on
# its global-route estimate (run R12: scan_in[10] to its chain's first SI
# pin, 3.6 ps short at FF). Where this session, with the extracted wires
# and the flow's margins, sees any endpoint short of hold, repair adds
# buffers. The target is 3 ps, not the flow's margin, so that only the
# endpoints that would miss are touched; this session reads the class
# margins of flow.sdc and so stands 10 ps below sign-off on the port, SRAM
# and crossing classes. The threshold swaps come after this step (below).
set eco_hold_margin 3.0
proc flow_worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
set hold_worst [flow_worst_hold]
utl::info FLW 964 [format "ECO: worst hold %.1f ps before hold repair" $hold_worst]
# ECO_HOLD=0 leaves the hold step out (the Makefile's default; see there)
set eco_hold [expr {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD) ne "0"}]
if {!$eco_hold} {
  utl::warn FLW 967 [format "ECO: hold step left out (ECO_HOLD=0), worst hold %.1f ps in this session" $hold_worst]
}
set eco_hold [expr {$eco_hold && $hold_worst < $eco_hold_margin}]

# New cells are legalized with every other cell locked, and only the nets
# whose pins changed are routed again. Otherwise the routing stays as it is.
if {$eco_electrical || $eco_hold} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
  } else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
  }
  global_route -start_incremental
  if {$eco_electrical} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    utl::info FLW 969 "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair"
  }
  if {$eco_hold} {
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
  }

  # Only new and resized cells move, and each new one keeps two sites clear
  # on either side
  set new_cells {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend new_cells [sta::find_instance $name]
    } elseif {[$inst getPlacementStatus] eq "PLACED"
              && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $new_cells] > 0} {
    set_placement_padding -instances $new_cells -left 2 -right 2
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every net on a new, resized or moved cell is routed again
  set added 0
  set changed_cells 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    } else {
      incr changed_cells
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 965 "ECO: $added new cells, $changed_cells resized or moved, [dict size $nets] nets routed again"
  global_route -end_incremental
  # The global router routes only the nets whose wires were taken off.
  # OpenROAD's detailed router has no mode that routes a given list of
  # nets: it starts from the routed block, but still builds pin access
  # for every cell and runs its search and repair passes over every window
  # of the block. That sweep, not the few new nets, costs the 20 minutes
  # and the memory of a full route (run R13: 22.5 minutes, 34 GB for 11
  # buffers), so the step runs only when it has something to repair.
  # eco_detailed_route takes the wire off a net whose pin the router
  # stops on (DRT-1231) and routes again.
  source $::env(GAVIA_ROOT)/flow/eco_route.tcl
  eco_detailed_route $::env(REPORTS_DIR)/6_0_eco_drc.rpt $::env(LOG_DIR)/6_0_eco_route.log

  filler_placement $::env(FILL_CELLS)
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  check_placement -verbose

  # After repair_design (EST-0027) this session no longer timed the
  # repaired nets with their extraction. On R26's routed block one of the
  # three repaired nets was the record queue's rec_ready select
  # (u_record/net6385, 89 loads, split by a buffer); with the repair alone
  # the paths from rec_ready into the queue read +17.0 ps against -15.8 ps
  # before it, the swaps below left them alone, and sign-off's worst setup
  # at SS fell from R25's +10.9 ps to +4.1 ps on that path. The extraction
  # is read back before the swaps: every net whose pins did not change gets
  # its extracted wire again, a split net keeps the wire it had before the
  # split (STA-1651 for the pins that moved), which is pessimistic, and a
  # new buffer's output net keeps the session's estimate. Sign-off
  # extracts the routed result.
  suppress_message STA 1651
  read_spef -corner slow $::env(RESULTS_DIR)/6_0_routed.spef
  read_spef -corner fast $::env(RESULTS_DIR)/6_0_routed.spef
  unsuppress_message STA 1651

  # The final report extracts the new wires and times them
}
# ---------------------------------------------------------------------
# Setup by threshold swaps on the worst paths
# ---------------------------------------------------------------------

# The swaps come after the hold step and its routing: a swap between
# flavors of one cell moves no pin and needs no router pass, and on R16
# the router stopped whenever it ran after them (above). Swapping speeds
# paths up, so the hold step's 3 ps target leaves room for it, and the
# last report below gives the hold after both.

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
