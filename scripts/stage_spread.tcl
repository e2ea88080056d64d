# =====================================================================
# stage_spread.tcl
# Data path delay of each warp stage
# =====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set method $::env(CHECK_METHOD)
set_thread_count 2
suppress_message STA 1212

# ---------------------------------------------------------------------
# Libraries, parasitics and constraints
# ---------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2\[12\]*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(CHECK_DB)

if {$method eq "extracted"} {
  set label extracted/propagated
  puts "  SS, func.sdc, propagated clocks, parasitics from $::env(CHECK_SPEF_SHOWN)"
  read_spef $::env(CHECK_SPEF)

  # Unannotated loads
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "FAIL stage_spread: $label, no parasitic annotation report"
    exit 1
  }

  # CTS dummy loads and unused inputs drive nothing and need no parasitics
  set block [ord::get_db_block]
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set net ""
    if {[get_ports -quiet $name] ne ""} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        set net [get_nets -quiet [[$bterm getNet] getName]]
      }
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    puts "FAIL stage_spread: $label, [llength $unannotated] loaded nets without parasitics (first [lindex $unannotated 0])"
    exit 1
  }

  # The SDC takes its port reference registers from the built tree
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_ROOT)/constraints/func.sdc
  set_propagated_clock [all_clocks]
} else {
  set label estimate/ideal
  puts "  SS, func.sdc, ideal clocks, placement estimate of the parasitics"
  read_sdc $::env(CHECK_ROOT)/constraints/func.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------
# Stage registers
# ---------------------------------------------------------------------

set lane   {g_lane*.u_warp_coord}
set interp {g_interp*.u_warp_interp}
set stages [list \
  W0  [list $lane/sum_reg* $lane/increment* $lane/row_step* $lane/select* \
            $lane/den_index* $lane/den_select* $lane/w0_*] \
  W1  [list $lane/w1_*] \
  W2  [list $lane/w2_*] \
  W3  [list $lane/w3_*] \
  W4  [list $lane/w4_*] \
  W5  [list $lane/w5_*] \
  W6  [list $lane/w6_*] \
  W7  [list $lane/w7_*] \
  W8  [list $lane/coord*] \
  W9  [list u_warp_fetch/queue* u_warp_fetch/issue_shift* u_warp_fetch/shift_ok* \
            u_warp_fetch/w9_* u_warp_fetch/ref_* u_warp_fetch/release_buf* \
            u_ref_read/byte_sel*] \
  W10 [list u_warp_fetch/slot* u_ref_read/chk_read*] \
  W11 [list $interp/w11_* u_ref_read/chk_w11*] \
  W12 [list $interp/pixel* u_ref_read/chk_pixel*] \
]

# SRAM address and enable pins end W9 as well
set macro_pins [get_pins -quiet {g_src_bank*.u_sram/u_macro/addr_in* g_src_bank*.u_sram/u_macro/ce_in}]

set endpoints {}
set missing {}
foreach {stage patterns} $stages {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -hierarchical $pattern/D] {
      lappend pins $pin
    }
  }
  if {$stage eq "W9"} {
    set pins [concat $pins $macro_pins]
  }
  if {[llength $pins] == 0} {
    lappend missing $stage
  }
  dict set endpoints $stage $pins
}
if {[llength $missing] > 0} {
  puts "FAIL stage_spread: $label, no registers found for [join $missing {, }]"
  exit 1
}

# ---------------------------------------------------------------------
# Launching clock pins
# ---------------------------------------------------------------------

# Register or SRAM instance to its clock pin and launching transition
set launch {}
foreach pin [all_registers -clock_pins] {
  set transition rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  dict set launch [get_full_name [$pin instance]] [list $pin $transition]
}

# An ideal clock launches at its edge, func.sdc setting no latency
if {$method eq "estimate"} {
  set falling 0
  foreach {cell entry} $launch {
    if {[lindex $entry 1] ne "rise"} {
      incr falling
    }
  }
  if {$falling > 0} {
    puts "FAIL stage_spread: $label, $falling registers launch on a falling clock pin, which the estimate does not cover"
    exit 1
  }
}

# ---------------------------------------------------------------------
# Latest arrivals at each endpoint
# ---------------------------------------------------------------------

# Reads every max path kept at each endpoint (one per launching clock
# pin and transition) and returns, per endpoint, the latest arrival, the
# longest path from a launching clock pin, that launching instance, and
# the latest arrival from an input port.
proc latest {pins} {
  global launch method
  sta::worst_slack_cmd max

  # Clock arrivals are read before any path, because a property query
  # can start a search that invalidates the paths being read
  set clock_arrival {}
  foreach {cell entry} $launch {
    lassign $entry pin edge
    if {$method eq "estimate"} {
      dict set clock_arrival $cell 0.0
    } else {
      dict set clock_arrival $cell [get_property $pin arrival_max_$edge]
    }
  }

  set found {}
  foreach pin $pins {
    set raw ""
    set data ""
    set from ""
    set port ""
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        set arrival [sta::time_sta_ui [$path arrival]]
        set start [$path start_path]
        set cell ""
        if {$start ne "NULL"} {
          set cell [get_full_name [[$start pin] instance]]
        }
        if {![dict exists $launch $cell]} {
          if {$port eq "" || $arrival > $port} {
            set port $arrival
          }
          continue
        }
        set logic [expr {$arrival - [dict get $clock_arrival $cell]}]
        if {$raw eq "" || $arrival > $raw} {
          set raw $arrival
        }
        if {$data eq "" || $logic > $data} {
          set data $logic
          set from $cell
        }
      }
      $paths finish
    }
    lappend found [list [get_full_name $pin] $raw $data $from $port]
  }
  return $found
}

set clocked {}
foreach {stage pins} $endpoints {
  dict set clocked $stage [latest $pins]
}

# ---------------------------------------------------------------------
# Clock tree at zero delay
# ---------------------------------------------------------------------

# The search keeps at an endpoint only the paths that can set its slack,
# so a long path from an early clock pin can be dropped for a shorter one
# from a late pin. With every clock network arc at zero delay and the
# slews kept, the latest arrival is the longest data path.
if {$method eq "extracted"} {
  set scene [sta::cmd_scene]
  set slews {}
  set pending {}
  foreach {cell entry} $launch {
    set vertex [lindex [[lindex $entry 0] vertices] 0]
    dict set slews $cell [list [sta::Vertex_slew $vertex rise max] [sta::Vertex_slew $vertex fall max]]
    lappend pending $vertex
  }
  set visited {}
  while {[llength $pending] > 0} {
    set vertex [lindex $pending end]
    set pending [lreplace $pending end end]
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational} || ![sta::is_clock [$edge from_pin]]} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        sta::set_arc_delay $edge $arc $scene all 0.0
      }
      set name [get_full_name [$edge from_pin]]
      if {![dict exists $visited $name]} {
        dict set visited $name 1
        lappend pending [$edge from]
      }
    }
    $edges finish
  }
  sta::worst_slack_cmd max

  # Same slews, and one arrival time, at every launching clock pin
  set moved 0
  set times {}
  foreach {cell entry} $launch {
    lassign $entry pin edge
    set vertex [lindex [$pin vertices] 0]
    lassign [dict get $slews $cell] rise fall
    if {abs($rise - [sta::Vertex_slew $vertex rise max]) > 1e-15 ||
        abs($fall - [sta::Vertex_slew $vertex fall max]) > 1e-15} {
      incr moved
    }
    set time [get_property $pin arrival_max_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {$moved > 0} {
    puts "FAIL stage_spread: $label, $moved clock pin slews changed with the tree at zero delay"
    exit 1
  }
  if {[llength $times] == 0 || [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] > 0.05} {
    puts "FAIL stage_spread: $label, clock pins do not line up with the tree at zero delay"
    exit 1
  }

  set unclocked {}
  foreach {stage pins} $endpoints {
    dict set unclocked $stage [latest $pins]
  }
} else {
  set unclocked $clocked
}

# ---------------------------------------------------------------------
# Figures per stage
# ---------------------------------------------------------------------

puts [format "  %-5s %9s %9s %12s %15s" stage endpoints launched "arrival ps" "data path ps"]
set figures {}
set longest {}
set disagree 0
set from_ports 0
foreach {stage pins} $endpoints {
  set arrivals {}
  set rows {}
  foreach with [dict get $clocked $stage] without [dict get $unclocked $stage] {
    lassign $with pin arrival bound
    lassign [lrange $without 2 end] data from port
    if {$data eq ""} {
      continue
    }
    if {$arrival eq "" || ($bound ne "" && $bound > $data + 0.05)} {
      incr disagree
      continue
    }
    lappend arrivals $arrival
    lappend rows [list $pin $data $from]
    if {$port ne "" && $port > $data} {
      incr from_ports
    }
  }
  if {[llength $rows] == 0} {
    lappend missing $stage
    continue
  }
  set rows [lsort -real -decreasing -index 1 $rows]
  set high [lindex $rows 0 1]
  puts [format "  %-5s %9d %9d %12.1f %15.1f" $stage [llength $pins] [llength $rows] \
    [tcl::mathfunc::max {*}$arrivals] $high]
  dict set figures $stage $high
  dict set longest $stage [lrange $rows 0 2]
}

puts "  Longest data paths"
foreach {stage rows} $longest {
  foreach row $rows {
    lassign $row pin data from
    puts [format "  %-5s %7.1f ps  %s  from %s" $stage $data $pin $from]
  }
}

# Port paths belong to the input budgets, not to a stage
if {$from_ports > 0} {
  puts "  $from_ports endpoints see a later arrival from an input port, left out"
}

if {[llength $missing] > 0} {
  puts "FAIL stage_spread: $label, no path from a register reaches [join $missing {, }]"
  exit 1
}
if {$disagree > 0} {
  puts "FAIL stage_spread: $label, $disagree endpoints read a longer data path with the clock tree than without it"
  exit 1
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

set order [lsort -real -stride 2 -index 1 $figures]
lassign [lrange $order 0 1] low_stage low
lassign [lrange $order end-1 end] high_stage high
set spread [expr {$high - $low}]
set limit 141.0
set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
puts [format "%s stage_spread: %s, data path %s %.1f ps to %s %.1f ps, spread %.1f ps (limit %.0f)" \
  $verdict $label $low_stage $low $high_stage $high $spread $limit]
