# =====================================================================
# spare_map.tcl
# Spare-cell clusters: content, ties, placement and reach
# =====================================================================

set rule(reach)        20.0
set rule(step)          0.5
set rule(channel)      15.0
set rule(pin_edge)      1.0
set rule(mouth_side)    2.0
set rule(mouth_depth)   8.0
set rule(core_edge)     1.0

# Faults by reason, each with its count and first example
set fault_count   [dict create]
set fault_example [dict create]
proc fault {reason {example ""}} {
  if {![dict exists $::fault_count $reason]} {
    dict set ::fault_example $reason $example
  }
  dict incr ::fault_count $reason
}

proc verdict {} {
  if {[info exists ::used_line]} {
    puts $::used_line
  }
  if {[dict size $::fault_count] == 0} {
    puts "spare_map: PASS"
    exit 0
  }
  puts "  "
  puts [format "  %-48s %6s  %s" fault count first]
  set reasons {}
  dict for {reason count} $::fault_count {
    puts [format "  %-48s %6d  %s" $reason $count [dict get $::fault_example $reason]]
    lappend reasons [expr {$count > 1 ? "$reason ($count)" : $reason}]
  }
  puts "spare_map: FAIL ([join $reasons {; }])"
  exit 1
}

# ---------------------------------------------------------------------
# Database and plan
# ---------------------------------------------------------------------

if {![info exists ::env(CHECK_CLUSTERS)] || ![string is digit -strict $::env(CHECK_CLUSTERS)] ||
    $::env(CHECK_CLUSTERS) == 0} {
  fault "no planned cluster count"
  verdict
}
set planned $::env(CHECK_CLUSTERS)
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  fault "no database"
  verdict
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fault "no block in the database"
  verdict
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set rows [$block getRows]
if {[llength $rows] == 0} {
  fault "no rows"
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ---------------------------------------------------------------------
# Inventory
# ---------------------------------------------------------------------

# Roles by name, each with the master family it must use
set families {
  inv   INVx
  buf   BUFx
  nand  NAND2x
  nor   NOR2x
  aoi   AOI21x
  oai   OAI21x
  xor   X(N)?OR2x
  xnor  X(N)?OR2x
  tiehi TIEHIx1
  tielo TIELOx1
  ff    SDFHx
}
set logic_kinds {inv buf nand nor aoi oai xor xnor}
set tie_kinds   {tiehi tielo}

# Cluster, role and index of a spare name, or nothing
proc spare_role {name} {
  if {![regexp {^spare_c([0-9]{2,})_([a-z]+)([0-9]*)$} $name -> cluster kind index] ||
      ![dict exists $::families $kind] || ($kind ni $::tie_kinds && $index eq "")} {
    return {}
  }
  return [list $cluster $kind $index]
}

# Used spares, by the names they carry now
set used [dict create]
set used_given [expr {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""}]
if {$used_given} {
  if {[catch {open $::env(CHECK_USED)} file]} {
    fault "used spare list not readable" $::env(CHECK_USED)
    verdict
  }
  set text [read $file]
  close $file
  set listed [dict create]
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> spare current]} {
      fault "used spare line not SPARE CURRENT" "line $number"
      continue
    }
    set role [spare_role $spare]
    if {[llength $role] == 0 || [scan [lindex $role 0] %d] >= $planned} {
      fault "used spare not of a planned cluster" $spare
      continue
    }
    if {[dict exists $listed $spare] || [dict exists $used $current]} {
      fault "used spare listed twice" $spare
      continue
    }
    dict set listed $spare 1
    if {[$block findInst $current] eq "NULL"} {
      fault "used cell not in the database" $current
      continue
    }
    if {$current ne $spare && [regexp {(^|/)spare_c} $current]} {
      fault "used cell carries another spare's name" "$spare $current"
      continue
    }
    if {$current ne $spare && [$block findInst $spare] ne "NULL"} {
      fault "used spare still under its spare name" "$spare $current"
      continue
    }
    dict set used $current $spare
  }
}

set macros {}
set macro_area 0.0
set std_area 0.0
set cell_count 0
set cell_area 0.0
set spare_count 0
set spare_area 0.0
set spare_flops 0
set clusters [dict create]
set used_rows {}
set used_found [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $master_name]} {
    continue
  }
  set std_area [expr {$std_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]

  set name [$inst getName]
  set is_used [dict exists $used $name]
  if {!$is_used && ![regexp {(^|/)spare_c} $name]} {
    continue
  }
  incr spare_count
  set spare_area [expr {$spare_area + $area}]
  set role [spare_role [expr {$is_used ? [dict get $used $name] : $name}]]
  if {[llength $role] == 0} {
    fault "spare name without a known role" $name
    continue
  }
  lassign $role cluster kind index
  if {$is_used} {
    lappend used_rows [list c$cluster $kind$index $name]
    dict set used_found $name 1
  }
  set pattern "^[dict get $families $kind]\[0-9a-z\]*_ASAP7_75t_(L|R|SL)\$"
  if {![regexp $pattern $master_name]} {
    fault "spare master does not fit its role" "$name $master_name"
    set kind wrong
  }
  incr spare_flops [expr {$kind eq "ff"}]
  dict lappend clusters $cluster [list $inst $kind $is_used]
}
if {[llength $macros] == 0} {
  fault "no macro"
}
foreach name [dict keys $used] {
  if {![dict exists $used_found $name]} {
    fault "used cell not a logic cell" $name
  }
}

# ---------------------------------------------------------------------
# Pin channels
# ---------------------------------------------------------------------

# Side on which every signal pin of a macro lies, or none
proc pin_side {inst} {
  set box [$inst getBBox]
  set edge [expr {$::rule(pin_edge) * $::dbu}]
  set east 0
  set west 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    incr pins
    incr east [expr {[$pin xMin] >= [$box xMax] - $edge}]
    incr west [expr {[$pin xMax] <= [$box xMin] + $edge}]
  }
  if {$pins && $east == $pins} {
    return east
  }
  if {$pins && $west == $pins} {
    return west
  }
  return none
}

proc short_name {inst} {
  return [regsub {[./].*} [regsub -all {\\} [$inst getName] {}] {}]
}

# Each channel as {name box mouths}
set channels {}
set limit [expr {$rule(channel) * $dbu}]
set touch [expr {$rule(core_edge) * $dbu}]
set side  [expr {$rule(mouth_side) * $dbu}]
set depth [expr {$rule(mouth_depth) * $dbu}]
foreach west_item $macros {
  lassign $west_item west west_box
  lassign $west_box wx0 wy0 wx1 wy1
  foreach east_item $macros {
    lassign $east_item east east_box
    lassign $east_box ex0 ey0 ex1 ey1
    set y0 [expr {max($wy0, $ey0)}]
    set y1 [expr {min($wy1, $ey1)}]
    if {$west eq $east || $ex0 < $wx1 || $ex0 - $wx1 >= $limit || $y1 <= $y0} {
      continue
    }
    if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
      continue
    }
    set box [list $wx1 $y0 $ex0 $y1]
    set mouths {}
    if {$y1 < [$core yMax] - $touch} {
      lappend mouths [list [expr {$wx1 - $side}] $y1 [expr {$ex0 + $side}] [expr {$y1 + $depth}]]
    }
    if {$y0 > [$core yMin] + $touch} {
      lappend mouths [list [expr {$wx1 - $side}] [expr {$y0 - $depth}] [expr {$ex0 + $side}] $y0]
    }
    set name "[short_name $west] | [short_name $east]"
    lappend channels [list $name $box $mouths]
  }
}

# ---------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Whether a net comes from a port through buffers only
proc from_port {net port} {
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set from [driver $net]
    if {$from eq "NULL" || ![regexp {^(BUF|HB)} [[[$from getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$from getInst] findITerm A] getNet]
  }
  return 0
}

# Input port a clock net comes from, back through tree buffers,
# inverters and clock gates
proc clock_port {net} {
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set from [driver $net]
    if {$from eq "NULL" || [string match TIE* [[[$from getInst] getMaster] getName]]} {
      return ""
    }
    set next NULL
    foreach pin {CLK A} {
      set input [[$from getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Whether a pin's net has nothing else on it
proc alone {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

set scan_enable NULL
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  fault "no scan_en port net"
} else {
  set scan_enable [$scan_port getNet]
}

# Least content of a cluster, by group of roles
set content {inv 2 buf 2 gate 4 aoi 1 oai 1 xor 1 tiehi 1 tielo 1 ff 2}
set groups {
  inv   inv
  buf   buf
  nand  gate
  nor   gate
  aoi   aoi
  oai   oai
  xor   xor
  xnor  xor
  tiehi tiehi
  tielo tielo
  ff    ff
  wrong wrong
}
set placed_states {PLACED LOCKED FIRM}
set clock_nets [dict create]
set clock_ports [dict create]
set centroids {}
set cluster_rows {}
set cluster_found [dict create]
set cluster_free [dict create]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set members [dict get $clusters $cluster]

  # Content
  set found [dict create]
  set free [dict create]
  foreach member $members {
    lassign $member inst kind is_used
    dict incr found [dict get $groups $kind]
    if {!$is_used} {
      dict incr free [dict get $groups $kind]
    }
  }
  set short {}
  dict for {kind need} $content {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have < $need} {
      lappend short "$kind $have/$need"
    }
  }
  if {[llength $short]} {
    fault "cluster short of cells" "c$cluster: [join $short {, }]"
  }

  # Tie nets of the cluster
  set ties [dict create]
  foreach member $members {
    lassign $member inst kind is_used
    if {$kind ni $tie_kinds} {
      continue
    }
    set output [$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      if {!$is_used} {
        fault "tie cell drives no net" [$inst getName]
      }
    } else {
      dict set ties [[$output getNet] getId] 1
    }
  }

  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member inst kind is_used
    set name [$inst getName]
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]

    # Placement
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni $placed_states} {
      fault "spare cell not placed" $name
    } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
              [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fault "spare cell outside the core" $name
    }

    # A used spare is logic of the change, so only its place and master
    # are still the spare's
    if {$is_used} {
      continue
    }

    # Keep flags
    if {$kind in $logic_kinds || $kind in $tie_kinds} {
      if {![$inst isDoNotTouch]} {
        fault "spare gate or tie without dont_touch" $name
      }
    } elseif {$kind eq "ff" && [$inst isDoNotTouch]} {
      fault "spare flop with dont_touch" $name
    }

    # Pins
    if {$kind in $logic_kinds} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin $name/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
          if {$net eq "NULL" || ![dict exists $ties [$net getId]]} {
            fault "gate input off its cluster's ties" $pin
          }
        } elseif {[$iterm isOutputSignal] && ![alone $iterm]} {
          fault "gate output connected" $pin
        }
      }
    } elseif {$kind eq "ff"} {
      set data [$inst findITerm D]
      if {[$data getNet] eq "NULL" || ![dict exists $ties [[$data getNet] getId]]} {
        fault "flop D off its cluster's ties" $name/D
      }
      set enable [[$inst findITerm SE] getNet]
      if {$scan_enable ne "NULL" && ($enable eq "NULL" || ![from_port $enable scan_en])} {
        fault "flop SE not from scan_en" $name/SE
      }
      if {[[$inst findITerm SI] getNet] eq "NULL"} {
        fault "flop SI unconnected" $name/SI
      }
      set clock [[$inst findITerm CLK] getNet]
      set port [expr {$clock eq "NULL" ? "" : [clock_port $clock]}]
      if {$port eq ""} {
        fault "flop CLK not on a clock net" $name/CLK
      } else {
        dict set clock_nets [$clock getName] 1
        dict set clock_ports $port 1
      }
    }
  }

  # Position and spread
  set count [llength $members]
  set cx [expr {$sum_x / $count}]
  set cy [expr {$sum_y / $count}]
  set spread 0.0
  foreach member $members {
    lassign [centre [lindex $member 0]] x y
    set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
  }
  lappend centroids [list $cx $cy]
  lappend cluster_rows [list $cluster $count $cx $cy $spread]
  dict set cluster_found $cluster $found
  dict set cluster_free $cluster $free

  foreach item $macros {
    lassign $item macro box
    if {[inside $cx $cy $box]} {
      fault "cluster centroid inside a macro" "c$cluster in [short_name $macro]"
    }
  }
  foreach channel $channels {
    lassign $channel channel_name box mouths
    if {[inside $cx $cy $box]} {
      fault "cluster centroid inside a pin channel" "c$cluster"
    }
    foreach mouth $mouths {
      if {[inside $cx $cy $mouth]} {
        fault "cluster centroid in a channel mouth" "c$cluster"
      }
    }
  }
}

set cluster_count [dict size $clusters]
if {$cluster_count == 0} {
  fault "no spare clusters"
} elseif {$cluster_count != $planned} {
  fault "$cluster_count clusters, plan $planned"
}

# ---------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------

# Manhattan distance from each row sample to the nearest centroid. With
# the centroids sorted by x, the nearest one left of a sample is the
# running minimum of dy - cx and the nearest right of it the running
# minimum of dy + cx, so each row costs one pass.
set centroids [lsort -real -index 0 $centroids]
set count [llength $centroids]
set step [expr {int(round($rule(step) * $dbu))}]
set worst(main) -1.0
set worst(channel) -1.0
set point(main) {}
set point(channel) {}
set samples(main) 0
set samples(channel) 0
foreach row $rows {
  if {$count == 0} {
    break
  }
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  set spans {}
  foreach item $macros {
    lassign [lindex $item 1] x0 y0 x1 y1
    if {$y >= $y0 && $y <= $y1} {
      lappend spans [list $x0 $x1 macro]
    }
  }
  foreach channel $channels {
    lassign [lindex $channel 1] x0 y0 x1 y1
    if {$y >= $y0 && $y <= $y1} {
      lappend spans [list $x0 $x1 channel]
    }
  }

  set left {}
  set best inf
  foreach centroid $centroids {
    lassign $centroid cx cy
    set best [expr {min($best, abs($y - $cy) - $cx)}]
    lappend left $best
  }
  set right {}
  set best inf
  foreach centroid [lreverse $centroids] {
    lassign $centroid cx cy
    set best [expr {min($best, abs($y - $cy) + $cx)}]
    lappend right $best
  }
  set right [lreverse $right]

  set index 0
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set zone main
    foreach span $spans {
      lassign $span x0 x1 kind
      if {$x >= $x0 && $x <= $x1} {
        set zone $kind
        break
      }
    }
    if {$zone eq "macro"} {
      continue
    }
    while {$index < $count && [lindex $centroids $index 0] < $x} {
      incr index
    }
    set distance inf
    if {$index > 0} {
      set distance [expr {$x + [lindex $left [expr {$index - 1}]]}]
    }
    if {$index < $count} {
      set distance [expr {min($distance, [lindex $right $index] - $x)}]
    }
    incr samples($zone)
    if {$distance > $worst($zone)} {
      set worst($zone) $distance
      set point($zone) [list $x $y]
    }
  }
}

if {$count && $samples(main) == 0} {
  fault "no row samples outside macros and channels"
}
if {$worst(main) > $rule(reach) * $dbu} {
  fault [format "reach %.2f um, limit %.0f um" [um $worst(main)] $rule(reach)]
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

proc at {point} {
  if {[llength $point] == 0} {
    return "-"
  }
  return [format "(%.2f, %.2f)" [um [lindex $point 0]] [um [lindex $point 1]]]
}

puts [format "  %-32s %15s %15s %15s %6s" channel "x um" "y um" "size um" open]
foreach channel $channels {
  lassign $channel channel_name box mouths
  lassign $box x0 y0 x1 y1
  set ends [lmap mouth $mouths {expr {[lindex $mouth 1] >= $y1 ? "north" : "south"}}]
  puts [format "  %-32s %15s %15s %15s %6s" $channel_name \
          [format "%.2f-%.2f" [um $x0] [um $x1]] [format "%.2f-%.2f" [um $y0] [um $y1]] \
          [format "%.2f x %.2f" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]] [join $ends /]]
}
puts "  "
puts [format "  %-8s %6s %10s %10s %10s" cluster cells "x um" "y um" "spread um"]
foreach item $cluster_rows {
  lassign $item cluster cells cx cy spread
  puts [format "  c%-7s %6d %10.2f %10.2f %10.2f" $cluster $cells [um $cx] [um $cy] [um $spread]]
}

# Used spares by cluster
if {$used_given} {
  puts "  "
  puts [format "  %-8s %-6s %s" cluster role "current name"]
  foreach row [lsort -dictionary -index 0 [lsort -dictionary -index 1 $used_rows]] {
    puts [format "  %-8s %-6s %s" {*}$row]
  }
  set used_clusters [lsort -unique [lmap row $used_rows {lindex $row 0}]]
  set used_line "spare_map: [llength $used_rows] of $spare_count spares used in [llength $used_clusters] clusters"
}

# Spares within 40 um of each named unit's cells, for planning a change.
# After a change only the free ones count.
if {[info exists ::env(CHECK_UNITS)] && $::env(CHECK_UNITS) ne ""} {
  set reach_near [expr {40 * $dbu}]
  set unit_title unit
  set unit_counts $cluster_found
  if {$used_given} {
    set unit_title "unit, free"
    set unit_counts $cluster_free
  }
  puts "  "
  puts [format "  %-16s %8s %9s %5s %5s %5s %9s %5s %5s %5s" $unit_title cells clusters ff inv buf nand/nor aoi21 oai21 xor2]
  foreach unit [split $::env(CHECK_UNITS) ,] {
    set unit_points {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match $unit/* $name] && ![string match spare_c* $name] && ![dict exists $used $name]} {
        lappend unit_points [centre $inst]
      }
    }
    if {[llength $unit_points] == 0} {
      fault "no cells in unit $unit"
      continue
    }
    set near {}
    foreach item $cluster_rows {
      lassign $item cluster count cx cy spread
      foreach unit_point $unit_points {
        lassign $unit_point x y
        if {abs($x - $cx) + abs($y - $cy) <= $reach_near} {
          lappend near $cluster
          break
        }
      }
    }
    set total [dict create]
    foreach cluster $near {
      dict for {kind have} [dict get $unit_counts $cluster] {
        dict incr total $kind $have
      }
    }
    set columns {}
    foreach kind {ff inv buf gate aoi oai xor} {
      lappend columns [expr {[dict exists $total $kind] ? [dict get $total $kind] : 0}]
    }
    puts [format "  %-16s %8d %9d %5d %5d %5d %9d %5d %5d %5d" $unit [llength $unit_points] [llength $near] {*}$columns]
  }
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
proc share {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}
proc reach {zone} {
  if {$::worst($zone) < 0} {
    return "-"
  }
  return [format "%.2f um at %s" [um $::worst($zone)] [at $::point($zone)]]
}
set clock_text [dict size $clock_nets]
if {[dict size $clock_ports]} {
  append clock_text ", from [join [lsort [dict keys $clock_ports]] {, }]"
}
set lines [list \
  clusters                           "$cluster_count, plan $planned" \
  "spare cells"                      $spare_count \
  "spare cell area"                  [format "%.2f um2" $spare_area] \
  "spare share of cells"             [format "%.2f %% of %d" [share $spare_count $cell_count] $cell_count] \
  "spare share of cell area"         [format "%.2f %% of %.0f um2" [share $spare_area $cell_area] $cell_area] \
  "utilization outside macros"       [format "%.2f %%" [share $std_area $free_area]] \
  "utilization without spares"       [format "%.2f %%" [share [expr {$std_area - $spare_area}] $free_area]] \
  "reach, worst"                     [reach main] \
  "reach in pin channels, not judged" [reach channel] \
  "pin channels"                     [llength $channels] \
  "spare flops"                      $spare_flops \
  "spare flop clock nets"            $clock_text \
]
puts "  "
foreach {label value} $lines {
  puts [format "  %-34s %s" $label $value]
}

verdict
