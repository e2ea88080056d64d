# =====================================================================
# scan_chains.tcl
# Scan chain stitching: 16 balanced chains, ordered by placement before
# the clock tree and by clock leaf after it
# =====================================================================
#
# scan_stitch strip   after global placement: vertical strips
# scan_stitch leaf    after the clock tree: the chains are taken apart
#                     and stitched again leaf by leaf, so that most hops
#                     launch and capture on one clock net
#
# Both keep the cfg_clk flops first with one lockup latch at the clock
# change, each synchronizer's second stage right behind its first, no
# chain ending on a first stage, chains balanced within one flop, and
# scan_in[k] / scan_out[k] on chain k. ORFS sources hooks inside a
# procedure, so shared state lives in ::scan.

set ::scan(chains) 16
set ::scan(strip)  12.0

# ---------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------

# Walks back from a clock pin through clock gates and buffers to a port
proc scan_clock_port {net} {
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
proc scan_behind_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_collect {} {
  set ::scan(flops) {}
  set ::scan(domain) [dict create]
  set ::scan(gated) [dict create]
  foreach inst [$::scan(block) getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set port [scan_clock_port $clock_net]
    if {$port eq ""} {
      utl::error FLW 930 "no clock port found for [$inst getName]"
    }
    lappend ::scan(flops) $inst
    dict set ::scan(domain) $inst $port
    dict set ::scan(gated) $inst [scan_behind_gate $clock_net]
  }
}

# ---------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------

# A synchronizer's first stage must feed its second stage and nothing
# else, so the second stage follows it in the chain and no chain ends on
# it. Both wrappers name their stages alike: stage then q (ccm_sync) or
# rst_out (ccm_reset_sync), bit for bit.
proc scan_pairs {} {
  set by_name [dict create]
  foreach inst $::scan(flops) {
    dict set by_name [lindex [split [$inst getName] $] 0] $inst
  }
  set ::scan(partner) [dict create]
  set ::scan(second)  [dict create]
  dict for {name inst} $by_name {
    if {![regexp {^(.*sync[^/]*)/stage(.*)$} $name -> prefix bit]} {
      continue
    }
    foreach last {q rst_out} {
      if {[dict exists $by_name $prefix/$last$bit]} {
        set next [dict get $by_name $prefix/$last$bit]
        dict set ::scan(partner) $inst $next
        dict set ::scan(second) $next 1
      }
    }
    if {![dict exists $::scan(partner) $inst]} {
      utl::error FLW 933 "no second stage found for $name"
    }
  }
  utl::info FLW 931 "[dict size $::scan(partner)] synchronizer first stages kept ahead of their second stage"
}

# Each unit is a flop, or a synchronizer's two stages in order
proc scan_units {} {
  set units {}
  foreach inst $::scan(flops) {
    if {[dict exists $::scan(second) $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $::scan(partner) $inst]} {
      lappend members [dict get $::scan(partner) $inst]
    }
    lappend units $members
  }
  return $units
}

# ---------------------------------------------------------------------
# Order by placement (before the tree)
# ---------------------------------------------------------------------

# Vertical strips from east to west, with the cfg_clk flops first, so
# each chain covers one compact region and changes clock at most once.
# Each strip is walked up through its gated flops and down through its
# plain ones, so a chain enters gated flops from a plain one only where
# it starts a new strip.
proc scan_order_strip {} {
  set keyed {}
  foreach members [scan_units] {
    set inst [lindex $members 0]
    set gated [dict get $::scan(gated) $inst]
    lassign [$inst getLocation] x y
    set column [expr {int((1.0e9 - $x) / ($::scan(strip) * 1000))}]
    set along  [expr {$gated ? $y : -$y}]
    set first_domain [expr {[dict get $::scan(domain) $inst] eq "core_clk" ? 1 : 0}]
    lappend keyed [list $first_domain $column [expr {$gated ? 0 : 1}] $along $members]
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach unit $keyed {
    lappend order {*}[lindex $unit 4]
  }
  return $order
}

# ---------------------------------------------------------------------
# Order by clock leaf (after the tree)
# ---------------------------------------------------------------------

# Every flop of a leaf (one clock net) is stitched in one run, so only
# the step from one leaf to the next launches and captures on different
# clock nets. Leaves follow one another by a greedy walk that takes the
# nearest leaf left, where a leaf whose clock arrives later than the
# current one's counts as further by hold_weight um a ps: such a step
# has the capture clock late and eats into the hop's hold slack, while
# shift setup has over 4 ns to spare. Within a leaf the walk takes the
# nearest flop left.
set ::scan(hold_weight) 4.0

proc scan_pin_arrival {inst} {
  set pin [sta::find_pin [$inst getName]/CLK]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 935 "no clock pin of [$inst getName] in the timing graph"
  }
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc scan_nearest {x y candidates locations} {
  set best ""
  set best_cost 1e30
  foreach candidate $candidates {
    lassign [dict get $locations $candidate] cx cy
    set cost [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

proc scan_order_leaf {} {
  # Leaves with their units, centroid and mean clock arrival
  set leaves [dict create]
  foreach members [scan_units] {
    set inst [lindex $members 0]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $members
  }
  set centre [dict create]
  set arrival [dict create]
  set domain [dict create]
  dict for {leaf units} $leaves {
    set sx 0.0
    set sy 0.0
    set sa 0.0
    foreach members $units {
      set inst [lindex $members 0]
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x / 1000.0}]
      set sy [expr {$sy + $y / 1000.0}]
      set sa [expr {$sa + [scan_pin_arrival $inst]}]
    }
    set n [llength $units]
    dict set centre $leaf [list [expr {$sx / $n}] [expr {$sy / $n}]]
    dict set arrival $leaf [expr {$sa / $n}]
    dict set domain $leaf [dict get $::scan(domain) [lindex $units 0 0]]
  }

  set order {}
  set x 1e9
  set y 0.0
  set previous ""
  foreach clock {cfg_clk core_clk} {
    set left {}
    foreach leaf [lsort [dict keys $leaves]] {
      if {[dict get $domain $leaf] eq $clock} {
        lappend left $leaf
      }
    }
    # Start at the east edge, low
    if {[llength $left] && $previous eq ""} {
      set x [tcl::mathfunc::max {*}[lmap leaf $left {lindex [dict get $centre $leaf] 0}]]
      set y 0.0
    }
    while {[llength $left]} {
      set best ""
      set best_cost 1e30
      foreach leaf $left {
        lassign [dict get $centre $leaf] cx cy
        set cost [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$previous ne ""} {
          set late [expr {[dict get $arrival $leaf] - [dict get $arrival $previous]}]
          if {$late > 0} {
            set cost [expr {$cost + $::scan(hold_weight) * $late}]
          }
        }
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $leaf
        }
      }
      set left [lsearch -all -inline -not -exact $left $best]
      # Flops of the leaf by nearest neighbour from the current point
      set locations [dict create]
      set units [dict get $leaves $best]
      for {set i 0} {$i < [llength $units]} {incr i} {
        lassign [[lindex $units $i 0] getLocation] ux uy
        dict set locations $i [list [expr {$ux / 1000.0}] [expr {$uy / 1000.0}]]
      }
      set pending [dict keys $locations]
      while {[llength $pending]} {
        set next [scan_nearest $x $y $pending $locations]
        set pending [lsearch -all -inline -not -exact $pending $next]
        lappend order {*}[lindex $units $next]
        lassign [dict get $locations $next] x y
      }
      set previous $best
    }
  }
  if {[llength $order] != [llength $::scan(flops)]} {
    utl::error FLW 940 "the leaf order holds [llength $order] of [llength $::scan(flops)] scan flops"
  }
  utl::info FLW 936 "[dict size $leaves] clock leaves in the scan order"
  return $order
}

# ---------------------------------------------------------------------
# Cut into balanced chains
# ---------------------------------------------------------------------

proc scan_cut {order} {
  set total [llength $order]
  set short [expr {$total / $::scan(chains)}]
  set long  [expr {$total % $::scan(chains)}]
  set bounds {}
  set start 0
  for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
    set size [expr {$short + ($chain < $long ? 1 : 0)}]
    set end [expr {$start + $size}]
    # Move a split pair behind the next single flop
    if {$end < $total && [dict exists $::scan(partner) [lindex $order [expr {$end - 1}]]]} {
      set pick [expr {$end + 1}]
      while {[dict exists $::scan(partner) [lindex $order $pick]] || [dict exists $::scan(second) [lindex $order $pick]]} {
        incr pick
      }
      set single [lindex $order $pick]
      set order [lreplace $order $pick $pick]
      set order [linsert $order [expr {$end - 1}] $single]
    }
    lappend bounds [list $start $end]
    set start $end
  }
  return [list $order $bounds]
}

# ---------------------------------------------------------------------
# Port buffers and nets
# ---------------------------------------------------------------------

proc scan_new_net {name} {
  set net [odb::dbNet_create $::scan(block) $name]
  $net setSigType SIGNAL
  return $net
}

proc scan_new_cell {master name near} {
  set inst [odb::dbInst_create $::scan(block) [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_port_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set core [$::scan(block) getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
    return [list $x $y]
  }
  return [list 0 0]
}

# Start of chain k: scan_in[k] through an input buffer
proc scan_chain_input {index} {
  set bterm [$::scan(block) findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net "scan_in\[$index\]"]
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
  set buffer [scan_new_cell BUFx2_ASAP7_75t_L scan_in_buffer_$index [scan_port_location $bterm]]
  set chained [scan_new_net scan_in_chain_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chained
  return $chained
}

# End of chain k: scan_out[k] through an output buffer, replacing the tie
proc scan_chain_output {index net} {
  set bterm [$::scan(block) findBTerm "scan_out\[$index\]"]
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
    set old [scan_new_net "scan_out\[$index\]"]
    $bterm connect $old
  }
  set buffer [scan_new_cell BUFx2_ASAP7_75t_L scan_out_buffer_$index [scan_port_location $bterm]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $old
}

# ---------------------------------------------------------------------
# Taking the chains apart (before stitching by leaf)
# ---------------------------------------------------------------------

# Every scan input and the scan_out buffers' inputs come off their nets,
# the lockup latches go, and buffers left driving nothing (repair's, on
# the old hops) go with the nets they leave empty.
proc scan_unstitch {} {
  set block $::scan(block)
  foreach inst $::scan(flops) {
    [$inst findITerm SI] disconnect
  }
  # The lockup latches stay, to be used again: the SDC may name a latch's
  # clock pin as the reference of the port budgets (at_mean_arrival)
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      [$inst findITerm D] disconnect
    }
  }
  for {set index 0} {$index < $::scan(chains)} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        [[$iterm getInst] findITerm A] disconnect
      }
    }
  }
  # Buffers are removed through the resizer (remove_buffers), which keeps
  # the timing graph and its parasitics in step; an odb destroy leaves
  # them stale. remove_buffers with an empty or unmatched list strips
  # every buffer, so each list is checked against the count.
  set removed 0
  for {set round 0} {$round < 16} {incr round} {
    set names {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch] || ![string match BUF* [$master getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        lappend names [$inst getName]
        continue
      }
      if {[$output getSigType] ne "SIGNAL" || [llength [$output getBTerms]]} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads == 0} {
        lappend names [$inst getName]
      }
    }
    if {[llength $names] == 0} {
      break
    }
    set cells [get_cells [lmap name $names {sta::find_instance $name}]]
    if {[llength $cells] != [llength $names]} {
      utl::error FLW 942 "found [llength $cells] of [llength $names] loose buffers in the timing graph"
    }
    set before [llength [$block getInsts]]
    estimate_parasitics -placement
    remove_buffers {*}$cells
    set gone [expr {$before - [llength [$block getInsts]]}]
    if {$gone != [llength $names]} {
      utl::error FLW 943 "remove_buffers took $gone instances for [llength $names] loose buffers"
    }
    incr removed $gone
  }
  utl::info FLW 937 "chains taken apart, $removed buffers on the old hops removed"
}

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------

proc scan_stitch {how} {
  set ::scan(block) [ord::get_db_block]
  scan_collect
  scan_pairs
  switch $how {
    strip {
      set order [scan_order_strip]
    }
    leaf {
      scan_unstitch
      set order [scan_order_leaf]
    }
    default {
      utl::error FLW 938 "unknown scan order $how"
    }
  }
  lassign [scan_cut $order] order bounds

  set latches 0
  set sizes {}
  set same_leaf 0
  for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
    lassign [lindex $bounds $chain] start end
    set previous ""
    set net [scan_chain_input $chain]
    foreach inst [lrange $order $start [expr {$end - 1}]] {
      set si [$inst findITerm SI]
      if {$previous ne "" && [dict get $::scan(domain) $previous] ne [dict get $::scan(domain) $inst]} {
        # Lockup latch on the launching clock, open while it is low, so the
        # receiving domain sees the bit for the high phase too
        set latch [$::scan(block) findInst scan_lockup_$latches]
        if {$latch eq "NULL"} {
          set latch [scan_new_cell DLLx1_ASAP7_75t_L scan_lockup_$latches [$previous getLocation]]
          set held [scan_new_net scan_lockup_net_$latches]
          [$latch findITerm Q] connect $held
        } else {
          $latch setLocation {*}[$previous getLocation]
          $latch setPlacementStatus PLACED
          [$latch findITerm CLK] disconnect
          set held [[$latch findITerm Q] getNet]
        }
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net $held
        incr latches
      }
      if {$previous ne "" && [[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr same_leaf
      }
      $si disconnect
      $si connect $net
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [scan_new_net scan_chain_net_[incr ::scan(unnamed)]]
        [$inst findITerm QN] connect $output
      }
      set net $output
      set previous $inst
    }
    scan_chain_output $chain $net
    lappend sizes [expr {$end - $start}]
  }
  foreach inst [$::scan(block) getInsts] {
    if {[regexp {^scan_lockup_([0-9]+)$} [$inst getName]] && [[$inst findITerm D] getNet] eq "NULL"} {
      utl::error FLW 941 "[$inst getName] is left over"
    }
  }

  global_connect
  set plain_to_gated 0
  set previous ""
  foreach inst $order {
    if {$previous ne "" && ![dict get $::scan(gated) $previous] && [dict get $::scan(gated) $inst]} {
      incr plain_to_gated
    }
    set previous $inst
  }
  set hops [expr {[llength $order] - $::scan(chains)}]
  utl::info FLW 932 "stitched [llength $order] flops into $::scan(chains) chains ([join $sizes { }]) with $latches lockup latches"
  utl::info FLW 934 "[dict size [dict filter $::scan(gated) value 1]] gated flops, $plain_to_gated hops from a plain flop into a gated one"
  utl::info FLW 939 "$same_leaf of $hops hops on one clock net"
}
set ::scan(unnamed) 0
