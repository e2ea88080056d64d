# =====================================================================
# hold_buffers.tcl
# Hold buffers by path class, with slack before repair
# =====================================================================

set_thread_count $::env(CHECK_THREADS)
suppress_message STA 1212

proc fail {message} {
  puts "FAIL hold_buffers: $message"
  exit 1
}

# ---------------------------------------------------------------------
# Names of the post-tree hold buffers
# ---------------------------------------------------------------------

if {$::env(CHECK_STEP) eq "names"} {
  read_db $::env(CHECK_DB)
  set handle [open $::env(CHECK_NAMES) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      puts $handle [$inst getName]
    }
  }
  close $handle
  puts "NAMES done"
  exit 0
}

# ---------------------------------------------------------------------
# Fast corner, the flow's FAST_LIB_FILES
# ---------------------------------------------------------------------

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                     OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                     SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $library/asap7sc7p5t_$file
  }
}
read_liberty $library/fakeram_256x64.lib
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Wire estimate of the tree stage: platform layers, clock wires on M5
# as pre_cts.tcl sets them
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# The flow's own constraints, read as post_cts.tcl reads them
set ::env(GAVIA_ROOT) $::env(CHECK_ROOT)
set ::clock_tree_built 1
set ::flow_scan_free 1
source $::env(CHECK_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------

# repair_timing names each hold buffer hold<N>, in the scope of the
# module it lands in
set buffers {}
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    continue
  }
  # The flow's repair uses buffers (BUF*); the ECO stage's may also take
  # the kit's hold delay cells (HB*)
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match HB* $master]} {
    fail "[$inst getName] is a $master, not a buffer"
  }
  lappend buffers $inst
}
if {[llength $buffers] == 0} {
  fail "no hold buffers in $::env(CHECK_DB)"
}

proc read_names {file} {
  set names [dict create]
  set handle [open $file]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $handle
  return $names
}
set tree_names [read_names $::env(CHECK_NAMES)]

# Hold buffers of the routed database before the ECO stage: those that
# only the final database has came from the ECO stage's hold step
set eco_split [expr {[info exists ::env(CHECK_ROUTED_NAMES)] && $::env(CHECK_ROUTED_NAMES) ne ""}]
if {$eco_split} {
  set routed_names [read_names $::env(CHECK_ROUTED_NAMES)]
  if {[dict size $routed_names] == 0} {
    fail "no hold buffers listed in $::env(CHECK_ROUTED_NAMES)"
  }
}
set missing 0
foreach name [dict keys $tree_names] {
  if {[$block findInst $name] eq "NULL"} {
    incr missing
  }
}

# ---------------------------------------------------------------------
# Cell roles
# ---------------------------------------------------------------------

set reset_pattern {(rst|reset)_sync/rst_out}

proc role {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[string match TIE* $name]} {
    return tie
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port of a clock pin's net, back through tree buffers and gates
proc clock_of {net} {
  set start $net
  if {[info exists ::clock_memo($start)]} {
    return $::clock_memo($start)
  }
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port ne ""} {
      break
    }
    set from [driver $net]
    if {$from eq "NULL"} {
      break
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
  set ::clock_memo($start) $port
  return $port
}

proc clock_pin {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc register_clock {inst} {
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [clock_of [$iterm getNet]]
}

# ---------------------------------------------------------------------
# Cones of a net
# ---------------------------------------------------------------------

# Endpoints a net reaches through combinational cells, each as
# {kind name clock}
proc endpoints_of {net} {
  set found [dict create]
  set queue [list $net]
  set seen [dict create [$net getId] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set found [list port [$bterm getName] ""] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]/$pin
      switch [role $inst] {
        macro {
          dict set found [list sram $name ""] 1
        }
        gate {
          if {$pin ne "CLK"} {
            dict set found [list data $name [register_clock $inst]] 1
          }
        }
        register {
          if {$pin in {CLK clk}} {
            continue
          }
          if {$pin eq "SI" || [string match scan_lockup_* [$inst getName]]} {
            dict set found [list scan $name ""] 1
          } else {
            dict set found [list data $name [register_clock $inst]] 1
          }
        }
        logic {
          set next [output_net $inst]
          if {$next ne "NULL" && ![dict exists $seen [$next getId]]} {
            dict set seen [$next getId] 1
            lappend queue $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Startpoints that reach a net through combinational cells, each as
# {kind name clock}
proc startpoints_of {net} {
  set found [dict create]
  set queue [list $net]
  set seen [dict create [$net getId] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set found [list port [$bterm getName] ""] 1
      }
    }
    set from [driver $net]
    if {$from eq "NULL"} {
      continue
    }
    set inst [$from getInst]
    switch [role $inst] {
      macro -
      register {
        set kind [expr {[regexp $::reset_pattern [$inst getName]] ? "reset" : "register"}]
        dict set found [list $kind [$inst getName] [register_clock $inst]] 1
      }
      logic {
        foreach iterm [$inst getITerms] {
          set next [$iterm getNet]
          if {[$iterm isInputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
            dict set seen [$next getId] 1
            lappend queue $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# ---------------------------------------------------------------------
# Class of each hold buffer
# ---------------------------------------------------------------------

# A scan input is a shift hop whatever launches it. A data pin goes by
# its startpoint, so a synchronous reset that ends at D counts as reset.
# Returns the class and, for the other class, what the path is.
proc pair_class {start end} {
  lassign $start start_kind start_name start_clock
  lassign $end end_kind end_name end_clock
  set from [expr {$start_kind eq "port" ? "input port" : "register"}]
  switch $end_kind {
    sram { return sram }
    port { return [list other "$from to output port"] }
    scan { return [expr {$start_kind eq "port" ? {other "input port to scan input"} : "scan"}] }
  }
  switch $start_kind {
    reset { return reset }
    port  { return [list other "input port to register"] }
  }
  if {$start_clock ne $end_clock} {
    return crossing
  }
  if {$end_clock ne "core_clk"} {
    return [list other "$end_clock register to register"]
  }
  return core
}

set classes {scan core sram crossing reset other mixed}
foreach class $classes {
  set count($class) 0
  set count($class,tree) 0
  set count($class,eco) 0
  set ends($class) [dict create]
  set starts($class) [dict create]
}
set blends [dict create]
set others [dict create]
set on_hop [dict create]
set unclassified {}

foreach inst $buffers {
  set net [output_net $inst]
  set input [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $input eq "NULL"} {
    lappend unclassified [$inst getName]
    continue
  }
  set buffer_ends [endpoints_of $net]
  set buffer_starts [startpoints_of $input]
  set found [dict create]
  set reasons [dict create]
  foreach end $buffer_ends {
    foreach start $buffer_starts {
      lassign [pair_class $start $end] class reason
      dict set found $class 1
      if {$reason ne ""} {
        dict set reasons $reason 1
      }
      dict set ends($class) [lindex $end 1] 1
      dict set starts($class) [lrange $start 0 1] 1
    }
    if {[lindex $end 0] eq "scan"} {
      dict incr on_hop [lindex $end 1]
    }
  }
  set kinds [lsort [dict keys $found]]
  if {[llength $kinds] == 0} {
    lappend unclassified [$inst getName]
    continue
  }
  if {[llength $kinds] > 1} {
    dict incr blends [join $kinds +]
    set class mixed
    foreach end $buffer_ends {
      dict set ends(mixed) [lindex $end 1] 1
    }
    foreach start $buffer_starts {
      dict set starts(mixed) [lrange $start 0 1] 1
    }
  } else {
    set class [lindex $kinds 0]
  }
  if {$class eq "other"} {
    dict incr others [join [lsort [dict keys $reasons]] ", "]
  }
  incr count($class)
  if {$eco_split && ![dict exists $routed_names [$inst getName]]} {
    incr count($class,eco)
  }
  if {[dict exists $tree_names [$inst getName]]} {
    incr count($class,tree)
  }
}
if {[llength $unclassified]} {
  fail "[llength $unclassified] hold buffers reach no startpoint or endpoint, first [lindex $unclassified 0]"
}

# ---------------------------------------------------------------------
# Hold slack per class
# ---------------------------------------------------------------------

proc sta_pins {names} {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      fail "no pin or port $name in the timing graph"
    }
    lappend pins $pin
  }
  return $pins
}

proc sta_starts {keys} {
  set objects {}
  foreach key $keys {
    lassign $key kind name
    if {$kind eq "port"} {
      set object [get_ports -quiet $name]
    } else {
      set object [sta::find_instance $name]
    }
    if {$object eq "NULL" || $object eq ""} {
      fail "no startpoint $name in the timing graph"
    }
    lappend objects $object
  }
  return $objects
}

# Worst slack, endpoints below zero and below the flow's 20 ps margin,
# in ps, from the worst path to each endpoint of the class
proc class_slack {class} {
  set ends [dict keys $::ends($class)]
  if {[llength $ends] == 0} {
    return {"" 0 0}
  }
  set paths [find_timing_paths -from [sta_starts [dict keys $::starts($class)]] \
               -to [sta_pins $ends] -path_delay min \
               -group_path_count [expr {2 * [llength $ends]}] -endpoint_path_count 1]
  set worst ""
  set slack [dict create]
  foreach path $paths {
    set value [get_property $path slack]
    set pin [get_full_name [get_property $path endpoint]]
    if {![dict exists $slack $pin] || $value < [dict get $slack $pin]} {
      dict set slack $pin $value
    }
  }
  set below_zero 0
  set below_margin 0
  dict for {pin value} $slack {
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
    incr below_zero [expr {$value < 0}]
    incr below_margin [expr {$value < 20}]
  }
  return [list $worst $below_zero $below_margin]
}

foreach class $classes {
  set after($class) [class_slack $class]
}

# ---------------------------------------------------------------------
# Remove the hold buffers
# ---------------------------------------------------------------------

# remove_buffers with an empty or unmatched list removes every buffer,
# the clock tree included, so the list is checked against the count.
set instances {}
set names {}
foreach inst $buffers {
  set instance [sta::find_instance [$inst getName]]
  if {$instance ne "NULL" && $instance ne ""} {
    lappend instances $instance
    lappend names [$inst getName]
  }
}
if {[llength $instances] == 0 || [llength $instances] != [llength $buffers]} {
  fail "found [llength $instances] of [llength $buffers] hold buffers in the timing graph"
}

# remove_buffers hands its arguments to get_cells as one list
if {[llength [get_cells $instances]] != [llength $buffers]} {
  fail "get_cells resolves [llength [get_cells $instances]] of [llength $buffers] hold buffers"
}

set before_count [llength [$block getInsts]]
set tree_buffers 0
foreach inst [$block getInsts] {
  incr tree_buffers [string match clkbuf_* [$inst getName]]
}
remove_buffers {*}$instances
set removed [expr {$before_count - [llength [$block getInsts]]}]
set left 0
foreach name $names {
  incr left [expr {[$block findInst $name] ne "NULL"}]
}
set tree_left 0
foreach inst [$block getInsts] {
  incr tree_left [string match clkbuf_* [$inst getName]]
}
if {$left > 0 || $removed != [llength $names] || $tree_left != $tree_buffers} {
  fail "remove_buffers took $removed instances for [llength $names] hold buffers ($left left, clock buffers $tree_buffers to $tree_left)"
}
estimate_parasitics -placement

foreach class $classes {
  set before($class) [class_slack $class]
}

# ---------------------------------------------------------------------
# Scan hops
# ---------------------------------------------------------------------

# Every scan input back through buffers to the register or lockup latch
# that launches it, with both clock pins' nets and their drivers
set hops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set launch ""
  while {$net ne "NULL"} {
    set from [driver $net]
    if {$from eq "NULL"} {
      break
    }
    set source [$from getInst]
    if {[string match BUF* [[$source getMaster] getName]] || [string match HB* [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[role $source] eq "register"} {
      set launch $source
    }
    break
  }
  if {$launch ne ""} {
    lappend hops [list $launch $inst]
  }
}
if {[llength $hops] == 0} {
  fail "no scan hops found"
}

proc leaf {inst} {
  set net [[clock_pin $inst] getNet]
  set from [driver $net]
  set gated [expr {$from ne "NULL" && [string match ICG* [[[$from getInst] getMaster] getName]]}]
  return [list [$net getName] $gated]
}

# Nominal clock arrival, midway between early and late
proc arrival {inst} {
  set pin [sta::find_pin [$inst getName]/[[[clock_pin $inst] getMTerm] getName]]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set si_pins {}
foreach hop $hops {
  lappend si_pins [sta::find_pin [[lindex $hop 1] getName]/SI]
}
set hop_slack [dict create]
foreach path [find_timing_paths -to $si_pins -path_delay min \
                -group_path_count [expr {2 * [llength $si_pins]}] -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set value [get_property $path slack]
  if {![dict exists $hop_slack $pin] || $value < [dict get $hop_slack $pin]} {
    dict set hop_slack $pin $value
  }
}

set hop_file [open $::env(CHECK_WORK)/hold_buffers_hops.txt w]
puts $hop_file "# launch capture skew_ps slack_ps hold_buffers launch_leaf capture_leaf launch_gated capture_gated"
set groups {all same_leaf other_leaf plain_plain gated_gated plain_gated gated_plain}
foreach group $groups {
  set stat($group) {}
}
foreach hop $hops {
  lassign $hop launch capture
  set pin [$capture getName]/SI
  set timing_name [get_full_name [sta::find_pin $pin]]
  if {![dict exists $hop_slack $timing_name]} {
    fail "no hold path to $timing_name"
  }
  set skew [expr {[arrival $capture] - [arrival $launch]}]
  set added [expr {[dict exists $on_hop $pin] ? [dict get $on_hop $pin] : 0}]
  set record [list $skew [dict get $hop_slack $timing_name] $added]
  lassign [leaf $launch] launch_net launch_gated
  lassign [leaf $capture] capture_net capture_gated
  puts $hop_file [list [$launch getName] [$capture getName] [format %.2f $skew] \
                   [format %.2f [dict get $hop_slack $timing_name]] $added \
                   $launch_net $capture_net $launch_gated $capture_gated]
  lappend stat(all) $record
  lappend stat([expr {$launch_net eq $capture_net ? "same_leaf" : "other_leaf"}]) $record
  lappend stat([lindex {plain gated} $launch_gated]_[lindex {plain gated} $capture_gated]) $record
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set labels {scan "scan shift hops" core "core_clk functional" sram "SRAM inputs" \
            crossing "clock crossings" reset "resets" other "ports and other" mixed "mixed"}
set total 0
set used 0
puts "  Hold buffers by class, with hold slack at FF in ps (before: buffers removed, after: as built)."
puts "  Endpoints and slack cover every path of the class, through buffers of the class or mixed ones."
puts "  Added by: tree = the tree stage's repair, route = later repair up to the routed database,"
puts "  eco = the ECO stage's hold step (final database only)."
puts [format "  %-20s %7s %6s %6s %6s %9s %9s %7s %7s %9s" \
        class buffers tree route eco endpoints "before ps" "< 0" "< 20" "after ps"]
foreach class $classes {
  set tree $count($class,tree)
  set eco $count($class,eco)
  set route [expr {$count($class) - $tree - $eco}]
  lassign $before($class) worst below_zero below_margin
  puts [format "  %-20s %7d %6d %6d %6s %9d %9s %7d %7d %9s" [dict get $labels $class] $count($class) \
          $tree $route [expr {$eco_split ? $eco : "-"}] [dict size $ends($class)] [ps $worst] \
          $below_zero $below_margin \
          [ps [lindex $after($class) 0]]]
  incr total $count($class)
  incr used [expr {$count($class) > 0}]
}
puts [format "  %-20s %7d" total $total]
if {$missing > 0} {
  puts "  $missing post-tree hold buffers are gone from this database"
}
dict for {blend number} $blends {
  puts "  mixed, $blend: $number"
}
dict for {reason number} $others {
  puts "  other, $reason: $number"
}

close $hop_file

# Skew in 10 ps bins centred on 0, with open ends beyond 25 ps
set centres {<-25 -20 -10 0 10 20 >25}
puts ""
puts "  Scan hops at FF: skew is capture minus launch clock arrival, midway between early and late;"
puts "  worst, < 0 and < 20 are hold slack before repair; buffers are hold buffers on the hop"
puts [format "  %-12s %6s %7s %6s %6s %6s %6s %6s %6s |%s" group hops buffers mean median max \
        worst "< 0" "< 20" [join [lmap centre $centres {format %6s $centre}] ""]]
foreach group $groups {
  set records $stat($group)
  if {[llength $records] == 0} {
    puts [format "  %-12s %6d" $group 0]
    continue
  }
  set skews [lsort -real [lmap record $records {lindex $record 0}]]
  set slacks [lsort -real [lmap record $records {lindex $record 1}]]
  set sum 0.0
  foreach skew $skews {
    set sum [expr {$sum + $skew}]
  }
  set added 0
  set below_zero 0
  set below_margin 0
  foreach record $records {
    incr added [lindex $record 2]
    incr below_zero [expr {[lindex $record 1] < 0}]
    incr below_margin [expr {[lindex $record 1] < 20}]
  }
  set histogram {}
  set lower -1e9
  foreach upper {-25 -15 -5 5 15 25 1e9} {
    set number 0
    foreach skew $skews {
      incr number [expr {$skew > $lower && $skew <= $upper}]
    }
    append histogram [format %6d $number]
    set lower $upper
  }
  puts [format "  %-12s %6d %7d %6.1f %6.1f %6.1f %6.1f %6d %6d |%s" $group [llength $skews] $added \
          [expr {$sum / [llength $skews]}] [lindex $skews [expr {[llength $skews] / 2}]] \
          [lindex $skews end] [lindex $slacks 0] $below_zero $below_margin $histogram]
}

puts "PASS hold_buffers: counted $total buffers in $used classes"
