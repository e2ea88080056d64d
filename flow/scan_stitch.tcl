# =====================================================================
# scan_stitch.tcl
# Stitches the scan flops into 16 chains by placement
# =====================================================================

set ::block [ord::get_db_block]
set block   $::block
set ::db    [ord::get_db]
set chains 16
set ::strip 12.0

# ---------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------

# Walks back from a clock pin through clock gates and buffers to a port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# A gated register's clock arrives a clock gate's delay after a plain
# one's, so a hop from a plain register into a gated one needs hold
# buffers
proc behind_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set flops {}
set domain [dict create]
set gated [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [clock_port $clock_net]
  if {$port eq ""} {
    utl::error FLW 930 "no clock port found for [$inst getName]"
  }
  lappend flops $inst
  dict set domain $inst $port
  dict set gated $inst [behind_gate $clock_net]
}

# ---------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------

# A synchronizer's first stage must feed its second stage and nothing
# else, so the second stage follows it in the chain and no chain ends on
# it. Both wrappers name their stages alike: stage then q (ccm_sync) or
# rst_out (ccm_reset_sync), bit for bit.
set by_name [dict create]
foreach inst $flops {
  dict set by_name [lindex [split [$inst getName] $] 0] $inst
}

set partner [dict create]
set second  [dict create]
dict for {name inst} $by_name {
  if {![regexp {^(.*sync[^/]*)/stage(.*)$} $name -> prefix bit]} {
    continue
  }
  foreach last {q rst_out} {
    if {[dict exists $by_name $prefix/$last$bit]} {
      set next [dict get $by_name $prefix/$last$bit]
      dict set partner $inst $next
      dict set second $next 1
    }
  }
  if {![dict exists $partner $inst]} {
    utl::error FLW 933 "no second stage found for $name"
  }
}
utl::info FLW 931 "[dict size $partner] synchronizer first stages kept ahead of their second stage"

# ---------------------------------------------------------------------
# Order by placement
# ---------------------------------------------------------------------

# Vertical strips from east to west, with the cfg_clk flops first, so
# each chain covers one compact region and changes clock at most once.
# Each strip is walked up through its gated flops and down through its
# plain ones, so a chain enters gated flops from a plain one only where
# it starts a new strip.
proc strip_key {inst gated} {
  lassign [$inst getLocation] x y
  set column [expr {int((1.0e9 - $x) / ($::strip * 1000))}]
  set along  [expr {$gated ? $y : -$y}]
  return [list $column [expr {$gated ? 0 : 1}] $along]
}

set units {}
foreach inst $flops {
  if {[dict exists $second $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $partner $inst]} {
    lappend members [dict get $partner $inst]
  }
  set first_domain [expr {[dict get $domain $inst] eq "core_clk" ? 1 : 0}]
  lappend units [list $first_domain {*}[strip_key $inst [dict get $gated $inst]] $members]
}
set units [lsort -integer -index 3 $units]
set units [lsort -integer -index 2 $units]
set units [lsort -integer -index 1 $units]
set units [lsort -integer -index 0 $units]

set order {}
foreach unit $units {
  lappend order {*}[lindex $unit 4]
}

# ---------------------------------------------------------------------
# Cut into balanced chains
# ---------------------------------------------------------------------

set total [llength $order]
set short [expr {$total / $chains}]
set long  [expr {$total % $chains}]

set bounds {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$short + ($chain < $long ? 1 : 0)}]
  set end [expr {$start + $size}]
  # Move a split pair behind the next single flop
  if {$end < $total && [dict exists $partner [lindex $order [expr {$end - 1}]]]} {
    set pick [expr {$end + 1}]
    while {[dict exists $partner [lindex $order $pick]] || [dict exists $second [lindex $order $pick]]} {
      incr pick
    }
    set single [lindex $order $pick]
    set order [lreplace $order $pick $pick]
    set order [linsert $order [expr {$end - 1}] $single]
  }
  lappend bounds [list $start $end]
  set start $end
}

# ---------------------------------------------------------------------
# Port buffers and nets
# ---------------------------------------------------------------------

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master name near} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set core [$::block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
    return [list $x $y]
  }
  return [list 0 0]
}

# Start of chain k: scan_in[k] through an input buffer
proc chain_input {index} {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$index\]"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          return [$out getNet]
        }
      }
    }
  }
  set buffer [new_cell BUFx2_ASAP7_75t_L scan_in_buffer_$index [port_location $bterm]]
  set chained [new_net scan_in_chain_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chained
  return $chained
}

# End of chain k: scan_out[k] through an output buffer, replacing the tie
proc chain_output {index net} {
  set bterm [$::block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      } elseif {[string match BUF* $master] && [$iterm isOutputSignal]} {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $net
        return
      }
    }
  } else {
    set old [new_net "scan_out\[$index\]"]
    $bterm connect $old
  }
  set buffer [new_cell BUFx2_ASAP7_75t_L scan_out_buffer_$index [port_location $bterm]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $old
}

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------

set latches 0
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $bounds $chain] start end
  set previous ""
  set net [chain_input $chain]
  foreach inst [lrange $order $start [expr {$end - 1}]] {
    set si [$inst findITerm SI]
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      # Lockup latch on the launching clock, open while it is low, so the
      # receiving domain sees the bit for the high phase too
      set latch [new_cell DLLx1_ASAP7_75t_L scan_lockup_$latches [$previous getLocation]]
      set held [new_net scan_lockup_net_$latches]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      [$latch findITerm Q] connect $held
      set net $held
      incr latches
    }
    $si disconnect
    $si connect $net
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [new_net scan_chain_net_[incr ::unnamed]]
      [$inst findITerm QN] connect $output
    }
    set net $output
    set previous $inst
  }
  chain_output $chain $net
  lappend sizes [expr {$end - $start}]
}

global_connect
set plain_to_gated 0
set previous ""
foreach inst $order {
  if {$previous ne "" && ![dict get $gated $previous] && [dict get $gated $inst]} {
    incr plain_to_gated
  }
  set previous $inst
}
utl::info FLW 932 "stitched $total flops into $chains chains ([join $sizes { }]) with $latches lockup latches"
utl::info FLW 934 "[dict size [dict filter $gated value 1]] gated flops, $plain_to_gated hops from a plain flop into a gated one"
