# =====================================================================
# fanout_check.tcl
# Fanout of the warp-lane registers
# =====================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit 24

# Loads past the buffers that repair added, leaving out the scan path
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match DLL* $master]} {
      continue
    }
    if {[regexp {^(BUF|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr count [loads [$out getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

set registers 0
set over {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(g_lane|u_warp_fetch|g_interp|u_ref_read)} $name]} {
    continue
  }
  # Flops only: clock gates and lockup latches are no registers here
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set count [loads [$iterm getNet]]
      if {$count > $limit} {
        lappend over [list $count $name]
      }
    }
  }
}

set over [lsort -integer -decreasing -index 0 $over]
foreach item [lrange $over 0 9] {
  puts "  [lindex $item 0] loads: [lindex $item 1]"
}
if {$registers == 0} {
  puts "FAIL fanout_check: no warp-lane registers found"
} elseif {[llength $over]} {
  puts "FAIL fanout_check: [llength $over] of $registers warp-lane registers drive more than $limit loads (worst [lindex $over 0 0])"
} else {
  puts "PASS fanout_check: $registers warp-lane registers, none drives more than $limit loads"
}
