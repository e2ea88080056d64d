# =====================================================================
# eco_metal.tcl
# Metal-only change on the final database, from spares
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Base state
# ---------------------------------------------------------------------

proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set base_cells [eco_cells]
set base_pins  [eco_net_pins]

# ---------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------

# A patch takes the nearest free spare of a role to a named cell, cuts
# its inputs from the tie nets and wires it. A used flop takes the name of
# the register that it becomes, so that equivalence pairs it by name.
set ::eco_used {}
set ::eco_renamed {}
set ::eco_log {}

proc eco_location {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "ECO: no cell $name"
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NEAR is a cell, or "cluster NN" for a spare of that cluster only
proc eco_spare {role near} {
  set pattern "^spare_c\[0-9\]+_${role}\[0-9\]+\$"
  if {[regexp {^cluster ([0-9]+)$} $near -> cluster]} {
    set pattern "^spare_c${cluster}_${role}\[0-9\]+\$"
    set near spare_c${cluster}_tielo
  }
  lassign [eco_location $near] x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp $pattern $name] || $name in $::eco_used} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 981 "ECO: no free $role spare left"
  }
  lappend ::eco_used [$best getName]

  # A used spare is ordinary logic from here on. Inputs come off the tie
  # nets; a flop keeps its scan and clock pins.
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[string match spare_c*_lo [[$iterm getNet] getName]] || [string match spare_c*_hi [[$iterm getNet] getName]]} {
      $iterm disconnect
    }
  }
  lappend ::eco_log [format "%-24s %-22s near %-36s %6.1f um" [$best getName] \
    [[$best getMaster] getName] $near [expr {$best_distance / 1000.0}]]
  return $best
}

proc eco_flop {near register} {
  set inst [eco_spare ff $near]
  set spare [$inst getName]
  if {![$inst rename $register]} {
    utl::error FLW 982 "ECO: cannot rename $spare to $register"
  }
  lappend ::eco_renamed $spare $register
  return $inst
}

# The changed netlist's name of a register, from its name in the RTL. The
# netlist keeps the hierarchy, so the register is looked up in its unit's
# module.
proc eco_register {register} {
  if {![info exists ::eco_netlist_text]} {
    set file [open $::env(ECO_NETLIST)]
    set ::eco_netlist_text [read $file]
    close $file
  }
  set unit [file dirname $register]
  set local [file tail $register]
  set header [string first ".$unit (" $::eco_netlist_text]
  set end [string first "endmodule" $::eco_netlist_text $header]
  if {$header < 0 || $end < 0} {
    utl::error FLW 993 "ECO: no module for $unit in the changed netlist"
  }
  set module [string range $::eco_netlist_text $header $end]
  set pattern [string map {[ \\[ ] \\] . \\.} $local]
  set names [lsort -unique [regexp -all -inline "\\\\${pattern}\\\$_\[A-Z0-9_\]+_ " $module]]
  if {[llength $names] != 1} {
    utl::error FLW 992 "ECO: [llength $names] registers named $register in the changed netlist"
  }
  # The database keeps a register's brackets escaped, as extraction and the
  # netlist writer expect
  set name $unit/[string trim [string range [lindex $names 0] 1 end]]
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 983 "ECO: net $name exists"
  }
  $net setSigType SIGNAL
  return $name
}

proc eco_connect {inst pin name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 984 "ECO: no net $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 985 "ECO: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_pin_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "ECO: no cell $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 986 "ECO: $name/$pin is on no net"
  }
  return [$net getName]
}

# ---------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------

if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental
source $::env(ECO_PATCH)

# ---------------------------------------------------------------------
# Cells unchanged
# ---------------------------------------------------------------------

# Every base cell stands with its master, place and orientation; only the
# used spare flops carry a new name
set cells [eco_cells]
dict for {spare register} $::eco_renamed {
  dict set base_cells $register [dict get $base_cells $spare]
  dict unset base_cells $spare
}
if {[dict size $cells] != [dict size $base_cells]} {
  utl::error FLW 987 "ECO: [dict size $base_cells] cells before the patch, [dict size $cells] after"
}
dict for {name state} $base_cells {
  if {![dict exists $cells $name] || [dict get $cells $name] ne $state} {
    utl::error FLW 988 "ECO: cell $name was added, removed, moved or resized"
  }
}

# ---------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------

set pins [eco_net_pins]
set changed {}
dict for {name members} $pins {
  set before {}
  if {[dict exists $base_pins $name]} {
    set before [dict get $base_pins $name]
  }
  dict for {spare register} $::eco_renamed {
    set before [lmap pin $before {
      expr {[string first $spare/ $pin] == 0 ? "$register/[string range $pin [string length $spare/] end]" : $pin}
    }]
  }
  if {[lsort $before] ne $members} {
    lappend changed $name
  }
}
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 989 "ECO: [llength $::eco_used] spares used, [llength $changed] nets routed again"
set names [open $::env(RESULTS_DIR)/eco_registers.txt w]
dict for {spare register} $::eco_renamed {
  puts $names $register
}
close $names

# Used spares by their cluster names, and the names they carry now
set names [open $::env(RESULTS_DIR)/eco_spares.txt w]
foreach spare $::eco_used {
  puts $names "$spare [expr {[dict exists $::eco_renamed $spare] ? [dict get $::eco_renamed $spare] : $spare}]"
}
close $names
foreach line $::eco_log {
  puts "ECO spare  $line"
}
foreach name $changed {
  puts "ECO net    $name"
}

global_route -end_incremental
source $::env(GAVIA_ROOT)/flow/eco_route.tcl
eco_detailed_route $::env(REPORTS_DIR)/6_0_eco_drc.rpt $::env(LOG_DIR)/6_0_eco_route.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
