# =====================================================================
# floorplan_check.tcl
# Floorplan, pin and scan targets of the placed block
# =====================================================================

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "  $message"
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc block_of {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# ---------------------------------------------------------------------
# Utilization at the floorplan
# ---------------------------------------------------------------------

# A metal-only change's database has its base's floorplan (CHECK_FLOORPLAN)
set floorplan [file join [file dirname $::env(CHECK_DB)] floorplan.odb]
if {[info exists ::env(CHECK_FLOORPLAN)]} {
  set floorplan $::env(CHECK_FLOORPLAN)
}
if {![file exists $floorplan]} {
  set floorplan $::env(CHECK_DB)
}
set start [block_of $floorplan]
set core  [$start getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set used 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - 53.0) > 1.0} {
  fail [format "utilization at floorplan %.1f%%, target 53%% within a point" $utilization]
}

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------

set block [block_of $::env(CHECK_DB)]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.5) > 0.05} {
  fail [format "core aspect ratio %.3f, target 1.5" $aspect]
}

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

set north {src0 src1 src4 src5 ref0}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_(src|ref)_bank\\?\[(\d+)\\?\]} $name -> kind index]} {
    fail "SRAM $name is neither a source nor a reference bank"
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  dict set macros $kind$index [list $inst $box $orient]

  if {$orient ni {R0 MY}} {
    fail "$name in $orient, expected R0 or MY"
  }
  if {[$box getDY] <= [$box getDX]} {
    fail "$name has its long side horizontal"
  }
  # Flush within one M4 track, on which the macro pins are kept
  if {[lsearch $north $kind$index] >= 0} {
    if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] > 48} {
      fail "$name is not flush with the north core edge"
    }
  } elseif {[$box yMin] < [$core yMin] || [$box yMin] - [$core yMin] > 48} {
    fail "$name is not flush with the south core edge"
  }
  if {$kind eq "ref" && $orient ne "MY"} {
    fail "$name pins face west, expected east"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
}
if {[dict size $macros] != 10} {
  fail "[dict size $macros] SRAMs found, expected 10"
}

# Banks q and q+4 face each other across a pin channel
for {set bank 0} {$bank < 4} {incr bank} {
  if {![dict exists $macros src$bank] || ![dict exists $macros src[expr {$bank + 4}]]} {
    continue
  }
  lassign [dict get $macros src$bank] west west_box west_orient
  lassign [dict get $macros src[expr {$bank + 4}]] east east_box east_orient
  set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {$west_orient ne "MY" || $east_orient ne "R0" || $channel < 8.0} {
    fail [format "banks %d and %d do not face each other across a channel (%s, %s, %.2f um)" \
      $bank [expr {$bank + 4}] $west_orient $east_orient $channel]
  }
}

# ---------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------

# No row under a macro or within 0.9 um of it
set keep 900
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {key item} $macros {
    set macro [lindex $item 1]
    if {[$box xMax] > [$macro xMin] - $keep && [$box xMin] < [$macro xMax] + $keep &&
        [$box yMax] > [$macro yMin] - $keep && [$box yMin] < [$macro yMax] + $keep} {
      fail "row [$row getName] enters the keep-out of $key"
      break
    }
  }
}

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

proc side_of {bterm die} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
  }
  return none
}

set band_low  [expr {[$core yMin] + 42000}]
set band_high [expr {[$core yMax] - 42000}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    s_axis_* - core_clk - core_rst_n { set want west }
    rec_* - reg_* - cfg_clk - cfg_rst_n { set want east }
    scan_* { set want south }
    default { set want unknown }
  }
  set side [side_of $bterm $die]
  if {$side ne $want} {
    fail "pin $name on the $side edge, expected $want"
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {$side in {west east} && ([$box yMin] < $band_low || [$box yMax] > $band_high)} {
      fail "pin $name lies beside a macro row"
    }
    if {$side eq "south"} {
      dict for {key item} $macros {
        set macro [lindex $item 1]
        if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax]} {
          fail "pin $name lies under $key"
        }
      }
    }
  }
}

# ---------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------

set config [open [file join $::env(CHECK_ROOT) flow config.mk]]
set settings [read $config]
close $config
if {![regexp -line {^export MIN_ROUTING_LAYER\s*=\s*M2\s*$} $settings] ||
    ![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M7\s*$} $settings]} {
  fail "signal routing is not set to M2 to M7"
}

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    fail "no $supply net"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$supply has no shapes on $layer"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne "M9"} {
    fail "$supply pins on [dict keys $pin_layers], expected M9 only"
  }
}

# Signal routing stays at M7 and below. A routed database is read from its
# DEF, since decoding every wire in Tcl takes over half an hour.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set high {}
  foreach layer [[[$block getDataBase] getTech] getLayers] {
    if {[$layer getRoutingLevel] > 7} {
      lappend high [$layer getName]
    }
  }
  set temporary [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
  set def [file join $temporary floorplan_check.[pid].def]
  read_db $::env(CHECK_DB)
  write_def $def
  set file [open $def]
  set section ""
  set net ""
  set offenders {}
  while {[gets $file line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
      continue
    }
    if {$section ne "NETS"} {
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {(ROUTED|NEW) (\S+)} $line -> - layer] && $layer in $high && $net ni $offenders} {
      lappend offenders $net
    }
  }
  close $file
  file delete $def
  if {$section eq ""} {
    fail "no NETS section in the database's DEF"
  }
  foreach net [lrange $offenders 0 4] {
    fail "signal net $net is routed above M7"
  }
}

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

# Sinks of a net past buffers and lockup latches
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|DLL)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set next [scan_sinks [$bterm getNet]]
  set length 0
  while {[llength $next] == 1 && ![string match scan_out* [lindex $next 0]]} {
    set flop [lindex $next 0]
    incr length
    if {$length > $scan_flops} {
      break
    }
    set next [scan_sinks [[$flop findITerm QN] getNet]]
  }
  if {$length && [regexp {sync[^/]*/stage} [$flop getName]]} {
    fail "chain $chain ends on the synchronizer first stage [$flop getName]"
  }
  if {[llength $next] != 1 || [lindex $next 0] ne "scan_out\[$chain\]"} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] (stops at $next)"
  }
  lappend lengths $length
  incr chained $length
}
if {[llength $lengths] == 16} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fail "chain lengths $lengths differ by $spread"
  }
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

# Scan enable on every scan flop and clock gate
proc from_port {net port} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}

set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|ICG)} $master]} {
    continue
  }
  incr gates [string match ICG* $master]
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![from_port $net scan_en]} {
    fail "SE of [$inst getName] is not driven by scan_en"
  }
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

set summary [format "utilization %.1f%%, aspect %.2f, %d SRAMs, chains %s, %d clock gates" \
  $utilization $aspect [dict size $macros] [join [lsort -unique $lengths] /] $gates]
if {[llength $failures]} {
  puts "FAIL floorplan_check: [llength $failures] faults ([lindex $failures 0]); $summary"
} else {
  puts "PASS floorplan_check: $summary"
}
