# =====================================================================
# place_checks.tcl
# Stops the flow on an illegal placement or a loose supply
# =====================================================================

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

# check_placement raises an error on any violation
if { [catch { check_placement -verbose } message] } {
  error "GAVIA-1 illegal placement: $message"
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

foreach macro $macros {
  set box [$macro getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "GAVIA-2 macro [$macro getName] lies outside the core"
  }
  if { [$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED" } {
    error "GAVIA-3 macro [$macro getName] is not fixed"
  }
  foreach other $macros {
    if { $other eq $macro } {
      continue
    }
    set b [$other getBBox]
    if { [$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] &&
         [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax] } {
      error "GAVIA-4 macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------

# Repair buffers from placement arrive without supply connections
global_connect

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      incr loose
    }
  }
}
if { $loose != 0 } {
  error "GAVIA-5 $loose supply pins on no net"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

puts "place_checks: [llength $macros] macros legal, every supply pin connected"
