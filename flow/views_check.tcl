# =====================================================================
# views_check.tcl
# Read-back checks of the hand-off views
# =====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set views    $::env(CHECK_VIEWS)
set work     $::env(CHECK_WORK)
set step     $::env(CHECK_STEP)
set clocks   {core_clk cfg_clk}

# Liberty arcs against the routed block at SS, in ps
set arc_limit 1.0

if {$step ni {block liberty compare}} {
  puts "FAIL views: unknown check step $step"
  exit 1
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 1}]
}
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

proc fail {message} {
  puts "FAIL views: $message"
  exit 1
}

proc kit_libraries {corner} {
  global platform
  set kit_corner [string toupper $corner]
  set found {}
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      lappend found {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_2\[12\]*]
    }
  }
  if {[llength $found] != 15} {
    fail "found [llength $found] of the 15 kit libraries at $kit_corner"
  }
  lappend found $platform/lib/NLDM/fakeram_256x64.lib
  return $found
}

proc keep_worst {arcs_name key value} {
  upvar $arcs_name arcs
  if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
    dict set arcs $key $value
  }
}

proc path_ends {args} {
  set ends [find_timing_paths {*}$args -group_path_count 2000 -endpoint_path_count 1]
  if {[llength $ends] >= 2000} {
    set ends [find_timing_paths {*}$args -group_path_count 10000000 -endpoint_path_count 1]
  }
  return $ends
}

# Worst margin of every port arc, as write_timing_model defines it:
# data delay less capture latency plus the library check for setup,
# the reverse for hold, and the arrival from the clock edge at outputs.
# Each clock launches alone, since a crossing to the same endpoint
# would hide its own paths.
proc port_arcs {inputs outputs} {
  global clocks
  set arcs {}
  foreach clock $clocks {
    set_input_delay 0 -clock [get_clocks $clock] $inputs
    set_output_delay 0 -clock [get_clocks $clock] $outputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach end [path_ends -${edge}_from $port -path_delay min_max] {
          set capture [get_property [get_property $end endpoint_clock] name]
          if {$capture ne $clock} {
            continue
          }
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end target_clk_path] tag] -> tag_clock mark]
              || $tag_clock ne $capture} {
            fail "no capture edge for the path from $name to [get_full_name [$end pin]]"
          }
          set clock_edge [expr {$mark eq "^" ? "rising" : "falling"}]
          set data    [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set check   [$end margin]
          if {[$end min_max] eq "max"} {
            keep_worst arcs [list $name $clock setup_$clock_edge $edge] [expr {($data - $latency + $check) * 1e12}]
          } else {
            keep_worst arcs [list $name $clock hold_$clock_edge $edge] [expr {($latency - $data + $check) * 1e12}]
          }
        }
      }
    }
    foreach clock_edge {rise fall} {
      foreach edge {rise fall} {
        foreach end [path_ends -${clock_edge}_from [get_clocks $clock] -${edge}_to $outputs -path_delay max] {
          set timing_type [expr {$clock_edge eq "rise" ? "rising_edge" : "falling_edge"}]
          keep_worst arcs [list [get_full_name [$end pin]] $clock $timing_type $edge] \
            [expr {[$end data_arrival_time] * 1e12}]
        }
      }
    }
    unset_input_delay -clock [get_clocks $clock] $inputs
    unset_output_delay -clock [get_clocks $clock] $outputs
  }
  return $arcs
}

# ---------------------------------------------------------------------
# Geometry helpers
# ---------------------------------------------------------------------

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

proc clip {rect window} {
  lassign $rect x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  return [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
}

# Area covered by a set of rectangles, overlaps counted once
proc union_area {rects} {
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set left  [lindex $edges $index]
    set right [lindex $edges $index+1]
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right && $y1 > $y0} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set cursor ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {$cursor eq "" || $start > $cursor} {
        set covered [expr {$covered + $end - $start}]
        set cursor $end
      } elseif {$end > $cursor} {
        set covered [expr {$covered + $end - $cursor}]
        set cursor $end
      }
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# =====================================================================
# Abstract, parasitics and the routed block's port arcs
# =====================================================================

if {$step eq "block"} {
  foreach lib [kit_libraries ss] {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  lassign $outline die_x0 die_y0 die_x1 die_y1

  # -------------------------------------------------------------------
  # Abstract read back beside the routed database
  # -------------------------------------------------------------------

  if {[catch {read_lef -library $views/gavia_ccm.lef} message]} {
    fail "gavia_ccm.lef does not read: $message"
  }
  set master [[ord::get_db] findMaster gavia_ccm]
  if {$master eq "NULL"} {
    fail "gavia_ccm.lef holds no macro gavia_ccm"
  }
  if {[$master getWidth] != $die_x1 - $die_x0 || [$master getHeight] != $die_y1 - $die_y0} {
    fail "gavia_ccm.lef is [$master getWidth] by [$master getHeight] dbu, the die [expr {$die_x1 - $die_x0}] by [expr {$die_y1 - $die_y0}]"
  }

  # Pins against the database, 1 nm either way
  set tolerance [expr {max(1, $dbu / 1000)}]
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
  }
  set wrong {}
  set pin_shapes {}
  set clearances {}
  set signal_pins 0
  set supply_pins 0
  set supply_shapes {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set shapes [lsort $shapes]
    if {![dict exists $lef_pins $name]} {
      lappend wrong "$name missing"
      continue
    }
    lassign [dict get $lef_pins $name] direction use lef_shapes
    dict unset lef_pins $name
    if {$direction ne [$bterm getIoType] || $use ne [$bterm getSigType]} {
      lappend wrong "$name is $direction $use, the database's [$bterm getIoType] [$bterm getSigType]"
      continue
    }
    if {[llength $lef_shapes] != [llength $shapes]} {
      lappend wrong "$name has [llength $lef_shapes] shapes, the database's [llength $shapes]"
      continue
    }
    foreach shape $shapes lef_shape $lef_shapes {
      set moved [expr {[lindex $shape 0] ne [lindex $lef_shape 0]}]
      foreach index {1 2 3 4} {
        if {abs([lindex $shape $index] - [lindex $lef_shape $index]) > $tolerance} {
          set moved 1
        }
      }
      if {$moved} {
        lappend wrong "$name at [lrange $lef_shape 0 end], the database's [lrange $shape 0 end]"
        break
      }
    }

    # Signal pins sit on the die edge, with one spacing clear along it
    foreach shape $shapes {
      lassign $shape layer px0 py0 px1 py1
      dict lappend pin_shapes $layer [lrange $shape 1 end]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set space [[$tech findLayer $layer] getSpacing]
      if {$px0 == $die_x0 || $px1 == $die_x1} {
        dict lappend clearances $layer [list $px0 [expr {$py0 - $space}] $px1 [expr {$py1 + $space}]]
      } elseif {$py0 == $die_y0 || $py1 == $die_y1} {
        dict lappend clearances $layer [list [expr {$px0 - $space}] $py0 [expr {$px1 + $space}] $py1]
      } else {
        lappend wrong "$name is not on the die edge"
      }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr supply_pins
      lappend supply_shapes $name $shapes
    } else {
      incr signal_pins
    }
  }
  foreach name [dict keys $lef_pins] {
    lappend wrong "$name is not a port of the database"
  }
  if {[llength $wrong]} {
    fail "gavia_ccm.lef pins differ from final.odb: [join [lrange $wrong 0 4] {; }][expr {[llength $wrong] > 5 ? " and [expr {[llength $wrong] - 5}] more" : ""}]"
  }

  # Obstructions: M1 to M7 everywhere but beside the pins, supply straps
  # above M7 covered, and no pin overlapped
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
  set obstructed {M1 M2 M3 M4 M5 M6 M7}
  foreach layer $obstructed {
    if {![dict exists $obstructions $layer]} {
      fail "gavia_ccm.lef does not obstruct $layer"
    }
    set rects [lmap rect [dict get $obstructions $layer] {clip $rect $outline}]
    set holes [expr {[dict exists $clearances $layer] ? [dict get $clearances $layer] : {}}]
    set holes [lmap rect $holes {clip $rect $outline}]
    if {[union_area [concat $rects $holes]] != $die_area} {
      fail "gavia_ccm.lef leaves part of $layer open away from the pins"
    }
    foreach hole $holes {
      foreach rect $rects {
        if {[overlap $hole $rect]} {
          fail "gavia_ccm.lef obstructs $layer within one spacing of a pin at [lmap value $hole {expr {double($value) / $dbu}}]"
        }
      }
    }
  }
  dict for {layer shapes} $pin_shapes {
    if {![dict exists $obstructions $layer]} {
      continue
    }
    foreach shape $shapes {
      foreach rect [dict get $obstructions $layer] {
        if {[overlap $shape $rect]} {
          fail "gavia_ccm.lef obstructs a $layer pin at [lmap value $shape {expr {double($value) / $dbu}}]"
        }
      }
    }
  }
  set top_level [[$tech findLayer [lindex $obstructed end]] getRoutingLevel]
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $top_level} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $pin_shapes $layer] && $strap in [dict get $pin_shapes $layer]} {
          continue
        }
        set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        set covered [union_area [lmap rect $rects {clip $rect $strap}]]
        if {$covered != ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])} {
          fail "gavia_ccm.lef leaves a [$net getName] strap on $layer unobstructed at [lmap value $strap {expr {double($value) / $dbu}}]"
        }
        incr straps
      }
    }
  }
  set holes_total [llength [concat {*}[dict values $clearances]]]
  set supply_layers [lsort -unique [lmap shape [concat {*}[lmap {name pin} $supply_shapes {set pin}]] {lindex $shape 0}]]
  puts "PASS views: gavia_ccm.lef matches final.odb within 1 nm ($signal_pins signal pins on the die edge,\
        $supply_pins supply pins on $supply_layers), M1 to M7 obstructed but beside $holes_total pins,\
        $straps supply straps above M7 obstructed"

  # -------------------------------------------------------------------
  # Parasitics
  # -------------------------------------------------------------------

  set spef $views/gavia_ccm.spef
  if {[catch {open $spef} source]} {
    fail "gavia_ccm.spef does not open: $source"
  }
  set header [read $source 2000]
  close $source
  if {![regexp {\*DESIGN\s+"gavia_ccm"} $header]} {
    fail "gavia_ccm.spef names no design gavia_ccm"
  }
  if {[catch {read_spef $spef} message]} {
    fail "gavia_ccm.spef does not read: $message"
  }

  # A driver without parasitics counts if its net has a load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "no parasitic annotation report for gavia_ccm.spef"
  }
  set loaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [expr {[$bterm getNet] eq "NULL" ? "" : [get_nets -quiet [[$bterm getNet] getName]]}]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
    }
  }
  if {$loaded > 0} {
    fail "gavia_ccm.spef leaves $loaded loaded nets without parasitics"
  }
  puts "PASS views: gavia_ccm.spef reads onto final.odb with every loaded net annotated\
        ($listed unannotated drivers, none with a load); the kit has one set of\
        extraction rules, so this one SPEF serves SS, TT and FF"

  # -------------------------------------------------------------------
  # Port arcs of the routed block at SS
  # -------------------------------------------------------------------

  # func.sdc as the model reads it: no port drivers, delays or loads,
  # and no derates, which write_timing_model sets aside
  proc hold_back {args} {}
  set held_commands {set_driving_cell set_input_delay set_output_delay}
  foreach command $held_commands {
    rename $command check_$command
    interp alias {} $command {} hold_back
  }
  read_sdc $::env(CHECK_ROOT)/constraints/func.sdc
  foreach command $held_commands {
    interp alias {} $command {}
    rename check_$command $command
  }
  set_propagated_clock [all_clocks]
  unset_timing_derate
  set_load 0 [all_outputs]

  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  set arcs [port_arcs $inputs [all_outputs]]

  set dump [open $work/block_arcs.txt w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      puts $dump "PORT [$bterm getName] [string tolower [$bterm getIoType]]"
    }
  }
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  puts $dump "MACROS $macros"
  puts $dump "DIE [expr {double($die_x1 - $die_x0) / $dbu}] [expr {double($die_y1 - $die_y0) / $dbu}]"
  set scan 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan
    }
  }
  puts $dump "SCAN $scan"
  dict for {key value} $arcs {
    puts $dump [format "ARC %s %s %s %s %.3f" {*}$key $value]
  }
  close $dump
  exit 0
}

# =====================================================================
# Liberty read back at one corner
# =====================================================================

proc read_dump {file} {
  if {[catch {open $file} source]} {
    fail "no arcs at $file"
  }
  set found {ports {} arcs {} macros ""}
  foreach line [split [read $source] "\n"] {
    switch -- [lindex $line 0] {
      PORT    { dict set found ports [lindex $line 1] [lindex $line 2] }
      ARC     { dict set found arcs [lrange $line 1 4] [lindex $line 5] }
      MACROS  { dict set found macros [lindex $line 1] }
      DIE     { dict set found die [lrange $line 1 2] }
      SCAN    { dict set found scan [lindex $line 1] }
      ""      {}
      default { fail "unreadable line in $file: $line" }
    }
  }
  close $source
  return $found
}

if {$step eq "liberty"} {
  set corner  $::env(CHECK_CORNER)
  set name    gavia_ccm_$corner.lib
  set library gavia_ccm_$corner
  if {[catch {read_liberty $views/$name} message]} {
    fail "$name does not read: $message"
  }
  if {[get_lib_cells -quiet $library/gavia_ccm] eq ""} {
    fail "$name holds no cell gavia_ccm in library $library"
  }

  # Ports as the routed block's, supplies as supply pins
  set block [read_dump $work/block_arcs.txt]
  set ports {}
  set buses {}
  foreach pin [get_lib_pins $library/gavia_ccm/*] {
    set pin_name [get_full_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $pin_name -> bus bit]} {
      dict lappend buses $bus $bit
    }
    dict set ports $pin_name [get_property $pin direction]
  }
  foreach bus [dict keys $buses] {
    dict unset ports $bus
  }
  set wrong {}
  dict for {port direction} [dict get $block ports] {
    if {![dict exists $ports $port]} {
      lappend wrong "$port missing"
    } elseif {[dict get $ports $port] ne $direction} {
      lappend wrong "$port is [dict get $ports $port], the block's $direction"
    }
  }
  dict for {port direction} $ports {
    if {![dict exists $block ports $port]} {
      lappend wrong "$port is no signal port of the block"
    }
  }
  if {[llength $wrong]} {
    fail "$name ports differ from final.odb: [join [lrange $wrong 0 4] {; }]"
  }

  # One instance of the model
  set scalars {}
  foreach port [dict keys $ports] {
    if {![string match {*\[*} $port]} {
      lappend scalars $port
    }
  }
  set wrapper [open $work/wrapper_$corner.v w]
  puts $wrapper "module views_top ([join [concat $scalars [dict keys $buses]] {, }]);"
  foreach port $scalars {
    puts $wrapper "  [dict get $ports $port] $port;"
  }
  dict for {bus bits} $buses {
    set direction [dict get $ports "$bus\[[lindex $bits 0]\]"]
    puts $wrapper "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
  }
  set connections [lmap port [concat $scalars [dict keys $buses]] {string cat "." $port "(" $port ")"}]
  puts $wrapper "  gavia_ccm block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/wrapper_$corner.v
  link_design views_top

  # Propagated clocks, so that the model's clock tree arcs count into
  # its clock-to-output as in the block
  foreach clock $clocks {
    create_clock -name $clock -period 10000 [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_load 0 [all_outputs]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  set arcs [port_arcs $inputs [all_outputs]]
  set dump [open $work/lib_arcs_$corner.txt w]
  dict for {key value} $arcs {
    puts $dump [format "ARC %s %s %s %s %.3f" {*}$key $value]
  }
  close $dump
  exit 0
}

# =====================================================================
# Liberty against the routed block
# =====================================================================

if {$step eq "compare"} {
  set block [dict get [read_dump $work/block_arcs.txt] arcs]
  foreach corner {ss tt ff} {
    set model($corner) [dict get [read_dump $work/lib_arcs_$corner.txt] arcs]
  }

  # Every arc at SS within the limit of the block's own timing
  set wrong {}
  set worst 0.0
  set worst_arc ""
  dict for {key value} $block {
    if {![dict exists $model(ss) $key]} {
      lappend wrong "no arc $key"
      continue
    }
    set difference [expr {abs([dict get $model(ss) $key] - $value)}]
    if {$difference >= $worst} {
      set worst $difference
      set worst_arc "$key: [format %.3f [dict get $model(ss) $key]] ps, the block's [format %.3f $value]"
    }
  }
  dict for {key value} $model(ss) {
    if {![dict exists $block $key]} {
      lappend wrong "arc $key has no path in the block"
    }
  }
  if {[llength $wrong]} {
    fail "gavia_ccm_ss.lib differs from the routed block at SS: [join [lrange $wrong 0 4] {; }][expr {[llength $wrong] > 5 ? " and [expr {[llength $wrong] - 5}] more" : ""}]"
  }
  set counts {}
  dict for {key value} $block {
    dict incr counts [lindex $key 2]
  }
  foreach kind {setup_rising hold_rising rising_edge} {
    if {![dict exists $counts $kind]} {
      fail "the routed block shows no $kind arc at SS, so gavia_ccm_ss.lib was not compared"
    }
  }
  set summary [join [lmap {kind count} [lsort -stride 2 $counts] {string cat $count " " $kind}] ", "]
  if {$worst > $arc_limit} {
    fail "gavia_ccm_ss.lib is up to [format %.2f $worst] ps off the routed block at SS (limit $arc_limit ps), at $worst_arc"
  }
  puts "PASS views: gavia_ccm_ss.lib matches the routed block timed at SS with gavia_ccm.spef\
        ($summary arcs), worst difference [format %.3f $worst] ps (limit $arc_limit ps) at $worst_arc;\
        arcs are without derates, which write_timing_model sets aside"

  # Same arcs at every corner, outputs slowest at SS and fastest at FF
  set slower {}
  foreach corner {tt ff} {
    if {[lsort [dict keys $model($corner)]] ne [lsort [dict keys $model(ss)]]} {
      fail "gavia_ccm_$corner.lib has other arcs than gavia_ccm_ss.lib"
    }
  }
  set outputs 0
  dict for {key value} $model(ss) {
    if {![string match *_edge [lindex $key 2]]} {
      continue
    }
    incr outputs
    set tt [dict get $model(tt) $key]
    set ff [dict get $model(ff) $key]
    if {!($value > $tt && $tt > $ff)} {
      lappend slower "$key: SS $value, TT $tt, FF $ff ps"
    }
  }
  if {[llength $slower]} {
    fail "clock-to-output does not fall from SS to TT to FF: [join [lrange $slower 0 2] {; }][expr {[llength $slower] > 3 ? " and [expr {[llength $slower] - 3}] more" : ""}]"
  }
  puts "PASS views: gavia_ccm_tt.lib and gavia_ccm_ff.lib read back with the arcs of SS,\
        and each of $outputs clock-to-output arcs falls from SS to TT to FF"
  exit 0
}
