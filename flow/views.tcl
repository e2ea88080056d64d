# =====================================================================
# views.tcl
# Hand-off views of the routed block
# =====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set root     $::env(VIEWS_ROOT)
set views    $::env(VIEWS_DIR)
set work     $::env(VIEWS_WORK)
set step     $::env(VIEWS_STEP)

if {$step ni {abstract extract model sdc insertion}} {
  puts "Error: unknown step $step"
  exit 1
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count 1
}
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# ---------------------------------------------------------------------
# Insertion delay table
# ---------------------------------------------------------------------

if {$step eq "insertion"} {
  set rows {}
  foreach corner {ss ff} {
    set source [open $work/insertion_$corner.txt]
    foreach line [split [read $source] "\n"] {
      if {[lindex $line 0] eq "LATENCY"} {
        lappend rows [lrange $line 1 end]
      }
    }
    close $source
  }
  if {[llength $rows] != 8} {
    puts "Error: expected 8 insertion rows from the SS and FF sessions, found [llength $rows]"
    exit 1
  }

  set lines [list [format "%-9s %-6s %-9s %6s %8s %8s %8s" clock corner sinks pins "min ps" "mean ps" "max ps"]]
  foreach clock {core_clk cfg_clk} {
    foreach corner {SS FF} {
      foreach kind {registers SRAM} {
        set row [lsearch -inline -exact -index 0 \
                   [lsearch -all -inline -exact -index 1 \
                      [lsearch -all -inline -exact -index 2 $rows $kind] $corner] $clock]
        if {$row eq ""} {
          puts "Error: no $kind row for $clock at $corner"
          exit 1
        }
        lassign [lrange $row 3 end] pins low mean high
        if {$pins == 0} {
          lappend lines [format "%-9s %-6s %-9s %6d %8s %8s %8s" $clock $corner $kind 0 - - -]
        } else {
          lappend lines [format "%-9s %-6s %-9s %6d %8.1f %8.1f %8.1f" $clock $corner $kind $pins $low $mean $high]
        }
      }
    }
  }

  set table [open $views/gavia_ccm_insertion.txt w]
  puts $table "Clock insertion delay of gavia_ccm"
  puts $table ""
  puts $table "Rising edge from the clock port to the clock pins of the registers and"
  puts $table "of the SRAMs, with func.sdc as signed off (its port drivers and derates),"
  puts $table "propagated clocks and the parasitics of gavia_ccm.spef. Min is the"
  puts $table "earliest early arrival, max the latest late arrival, and mean the average"
  puts $table "over the pins of the midpoint between early and late arrival."
  puts $table ""
  puts $table [join $lines "\n"]
  close $table
  exit 0
}

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------

# Signal routing stops at M7 (MAX_ROUTING_LAYER), so M1 to M7 are
# obstructed over the whole die but beside each pin, on its own layer.
# Above M7 only the supply grid is drawn: its M9 straps are the VDD and
# VSS pins, and the other straps are obstructed as drawn.
set obstructed {M1 M2 M3 M4 M5 M6 M7}

proc micron {value} {
  global dbu digits
  return [format "%.${digits}f" [expr {double($value) / $dbu}]]
}

proc rect_text {box} {
  return "RECT [join [lmap value $box {micron $value}] { }] ;"
}

# Free spans of one slab, the interval less the blocked ones
proc free_spans {low high blocked} {
  set spans {}
  set cursor $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span start end
    if {$start > $cursor} {
      lappend spans [list $cursor $start]
    }
    set cursor [expr {max($cursor, $end)}]
  }
  if {$cursor < $high} {
    lappend spans [list $cursor $high]
  }
  return $spans
}

# Die less the holes, as rectangles, from vertical slabs merged where
# neighbours have the same free spans
proc cut_out {die holes} {
  lassign $die x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open_spans {}
  set open_left $x0
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set left  [lindex $edges $index]
    set right [lindex $edges $index+1]
    set blocked {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $left && $hx1 >= $right} {
        lappend blocked [list $hy0 $hy1]
      }
    }
    set spans [free_spans $y0 $y1 $blocked]
    if {$spans ne $open_spans} {
      foreach span $open_spans {
        lappend rects [list $open_left [lindex $span 0] $left [lindex $span 1]]
      }
      set open_spans $spans
      set open_left $left
    }
  }
  foreach span $open_spans {
    lappend rects [list $open_left [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $rects
}

if {$step eq "abstract"} {
  set dbu    [$tech getDbUnitsPerMicron]
  set digits [string length [expr {$dbu - 1}]]
  set die    [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  lassign $outline die_x0 die_y0 die_x1 die_y1

  # Pins, and a clearance of one spacing along the edge beside each
  # signal pin, none into the die where the pin's own wire runs on
  set pins {}
  set clearances {}
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend shapes [list $layer $rect]
        dict lappend pin_boxes $layer $rect
        if {[$bterm getSigType] in {POWER GROUND}} {
          continue
        }
        lassign $rect px0 py0 px1 py1
        set space [[$box getTechLayer] getSpacing]
        if {$px0 == $die_x0 || $px1 == $die_x1} {
          set clearance [list $px0 [expr {max($die_y0, $py0 - $space)}] $px1 [expr {min($die_y1, $py1 + $space)}]]
        } elseif {$py0 == $die_y0 || $py1 == $die_y1} {
          set clearance [list [expr {max($die_x0, $px0 - $space)}] $py0 [expr {min($die_x1, $px1 + $space)}] $py1]
        } else {
          puts "Error: pin $name at [lmap value $rect {micron $value}] is not on the die edge"
          exit 1
        }
        dict lappend clearances $layer $clearance
      }
    }
    if {![llength $shapes]} {
      puts "Error: pin $name has no shape"
      exit 1
    }
    dict set pins $name [list [$bterm getIoType] [$bterm getSigType] $shapes]
  }

  set lef [open $views/gavia_ccm.lef w]
  puts $lef "VERSION 5.8 ;"
  puts $lef "BUSBITCHARS \"\[\]\" ;"
  puts $lef "DIVIDERCHAR \"/\" ;"
  puts $lef "UNITS"
  puts $lef "  DATABASE MICRONS $dbu ;"
  puts $lef "END UNITS"
  puts $lef ""
  puts $lef "MACRO gavia_ccm"
  puts $lef "  CLASS BLOCK ;"
  puts $lef "  ORIGIN 0 0 ;"
  puts $lef "  FOREIGN gavia_ccm 0 0 ;"
  puts $lef "  SIZE [micron [expr {$die_x1 - $die_x0}]] BY [micron [expr {$die_y1 - $die_y0}]] ;"
  puts $lef "  SYMMETRY X Y ;"

  foreach name [lsort -dictionary [dict keys $pins]] {
    lassign [dict get $pins $name] direction use shapes
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    set by_layer {}
    foreach shape $shapes {
      dict lappend by_layer [lindex $shape 0] [lindex $shape 1]
    }
    dict for {layer rects} $by_layer {
      puts $lef "      LAYER $layer ;"
      foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $rects]] {
        puts $lef "        [rect_text $rect]"
      }
    }
    puts $lef "    END"
    puts $lef "  END $name"
  }

  # Obstructions
  puts $lef "  OBS"
  foreach layer $obstructed {
    set holes [expr {[dict exists $clearances $layer] ? [dict get $clearances $layer] : {}}]
    puts $lef "    LAYER $layer ;"
    foreach rect [cut_out $outline $holes] {
      puts $lef "      [rect_text $rect]"
    }
  }
  set supply {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] <= [[$tech findLayer [lindex $obstructed end]] getRoutingLevel]} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $pin_boxes [$layer getName]] && $rect in [dict get $pin_boxes [$layer getName]]} {
          continue
        }
        dict lappend supply [$layer getName] $rect
      }
    }
  }
  dict for {layer rects} $supply {
    puts $lef "    LAYER $layer ;"
    foreach rect [lsort -unique $rects] {
      puts $lef "      [rect_text $rect]"
    }
  }
  puts $lef "  END"
  puts $lef "END gavia_ccm"
  puts $lef ""
  puts $lef "END LIBRARY"
  close $lef

  # Netlist with scan, without physical-only cells
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/gavia_ccm.v
  exit 0
}

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves SS, TT
# and FF
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/gavia_ccm.spef
  exit 0
}

# ---------------------------------------------------------------------
# Corner libraries
# ---------------------------------------------------------------------

set corner $::env(VIEWS_CORNER)
set kit_corner [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_2\[12\]*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_spef $views/gavia_ccm.spef

# ---------------------------------------------------------------------
# Mode constraints as signed off
# ---------------------------------------------------------------------

# Written at the typical corner. Port delays keep their reference
# register, the one nearest the mean clock arrival, which lies within
# 1.5 ps of the mean at SS and FF too.
if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  set ::clock_tree_built 1
  read_sdc $root/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 3 $views/gavia_ccm_$mode.sdc
  exit 0
}

# ---------------------------------------------------------------------
# Functional constraints for the timing model
# ---------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, the
# clock port's too, so the set_driving_cell calls of func.sdc are held
# back here and replayed for the insertion delay. Port delays are held
# back as well: the model sets them aside anyway, and with func.sdc's
# reference-pin delays in place its clock-to-output came out 23 to 30 ps
# above the block's own timing.
set held {}
proc hold_back {command args} {
  lappend ::held [list $command $args]
}
set held_commands {set_driving_cell set_input_delay set_output_delay}
foreach command $held_commands {
  rename $command views_$command
  interp alias {} $command {} hold_back $command
}
read_sdc $root/constraints/func.sdc
foreach command $held_commands {
  interp alias {} $command {}
  rename views_$command $command
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------

write_timing_model -library_name gavia_ccm_$corner -cell_name gavia_ccm $work/gavia_ccm_$corner.lib

# Supply ports come out as signal inputs; make them supply pins
set source [open $work/gavia_ccm_$corner.lib]
set text [read $source]
close $source
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  puts "Error: no nominal voltage in the $corner model"
  exit 1
}
set maps {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}"
  set pg_pin "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {[regsub $pattern $text $pg_pin text] != 1} {
    puts "Error: supply port $name not found as a plain input in the $corner model"
    exit 1
  }
  append maps "  voltage_map ($name, $level);\n"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$maps" text
set target [open $views/gavia_ccm_$corner.lib w]
puts -nonewline $target $text
close $target

if {$corner ni {ss ff}} {
  exit 0
}

# ---------------------------------------------------------------------
# Clock insertion delay
# ---------------------------------------------------------------------

foreach call $held {
  lassign $call command arguments
  if {$command eq "set_driving_cell"} {
    set_driving_cell {*}$arguments
  }
}

set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

# Rising-edge arrival at each register and SRAM clock pin
set arrivals {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
  }
  set kind [expr {[get_property [$pin instance] ref_name] in $macros ? "SRAM" : "registers"}]
  foreach clock $clocks {
    dict lappend arrivals [list [get_property $clock name] $kind] \
      [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
if {$unclocked > 0} {
  puts "Error: $unclocked register clock pins see no clock at $kit_corner"
  exit 1
}

set fragment [open $work/insertion_$corner.txt w]
foreach clock {core_clk cfg_clk} {
  if {![dict exists $arrivals [list $clock registers]]} {
    puts "Error: $clock reaches no register at $kit_corner"
    exit 1
  }

  # An arrival past half the period comes from the falling edge
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach kind {registers SRAM} {
    if {![dict exists $arrivals [list $clock $kind]]} {
      puts $fragment "LATENCY $clock $kit_corner $kind 0 - - -"
      continue
    }
    set pairs [dict get $arrivals [list $clock $kind]]
    set early [lmap pair $pairs {lindex $pair 0}]
    set late  [lmap pair $pairs {lindex $pair 1}]
    set low   [tcl::mathfunc::min {*}$early]
    set high  [tcl::mathfunc::max {*}$late]
    set mean  [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pairs])}]
    if {![string is double -strict $low] || ![string is double -strict $high] || $high >= $half} {
      puts "Error: $clock $kind arrivals $low to $high ps at $kit_corner are not a rising-edge latency"
      exit 1
    }
    puts $fragment [format "LATENCY %s %s %s %d %.1f %.1f %.1f" $clock $kit_corner $kind [llength $pairs] $low $mean $high]
  }
}
close $fragment
