# =====================================================================
# hold_drift.tcl
# Hold slack of every endpoint at FF on one database, with one kind of
# parasitics, under the flow's own constraints; written as a table for
# scripts/hold_drift.py
# =====================================================================
#
# DRIFT_DB          database
# DRIFT_PARASITICS  placement (the tree stage's estimate), global (the
#                   global route's estimate, from DRIFT_GUIDES) or the
#                   path of a SPEF (sign-off's extraction at FF)
# DRIFT_OUT         table to write
# DRIFT_CLASSIFY    1: also write each endpoint's class
# DRIFT_ROOT        checkout

set_thread_count $::env(DRIFT_THREADS)
suppress_message STA 1212

proc fail {message} {
  puts "FAIL hold_drift: $message"
  exit 1
}

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                     OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                     SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $library/asap7sc7p5t_$file
  }
}
read_liberty $library/fakeram_256x64.lib
read_db $::env(DRIFT_DB)
set block [ord::get_db_block]
set ::block $block

# The tree stage's wire estimate, as pre_cts.tcl sets it
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# The functional constraints with the scan enable free, as the flow reads
# them, but without the flow's per-class margins: both modes at once, and
# every endpoint under the requirements' 10 ps hold uncertainty, so that
# the same endpoint compares alike between databases
set ::env(GAVIA_ROOT) $::env(DRIFT_ROOT)
set ::clock_tree_built 1
set ::flow_scan_free 1
source $::env(DRIFT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

switch $::env(DRIFT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    # The routed-database repair's estimate: global route again with the
    # platform's layers and adjustment
    set ::env(MIN_ROUTING_LAYER) M2
    set ::env(MAX_ROUTING_LAYER) M7
    set ::env(MIN_CLK_ROUTING_LAYER) M5
    source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $::env(DRIFT_PARASITICS)]} {
      fail "no SPEF at $::env(DRIFT_PARASITICS)"
    }
    read_spef $::env(DRIFT_PARASITICS)
  }
}

# ---------------------------------------------------------------------
# Worst hold path of every endpoint
# ---------------------------------------------------------------------

set paths [find_timing_paths -path_delay min -group_path_count 200000 \
             -endpoint_path_count 1 -slack_max 150]
if {[llength $paths] < 1000} {
  fail "only [llength $paths] hold paths found"
}

proc hold_buffers_on {path} {
  set count 0
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {(^|/)hold[0-9]+/Y$} $name]} {
      incr count
    }
  }
  return $count
}

# Clock net of a register's clock pin
proc leaf_of {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# Class of an endpoint by its worst hold path, as scripts/hold_buffers
# names them, with scan hops split by clock leaf
proc instance_of {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "no instance for [get_full_name $pin]"
  }
  return $inst
}

proc endpoint_class {end start start_clock end_clock} {
  if {[$end is_top_level_port]} {
    return port
  }
  set end_inst [instance_of $end]
  set start_port [$start is_top_level_port]
  set start_inst NULL
  if {!$start_port} {
    set start_inst [instance_of $start]
  }
  if {[[$end_inst getMaster] isBlock]} {
    return sram
  }
  set pin [$end port_name]
  if {$pin eq "SI" || [string match scan_lockup_* [$end_inst getName]]} {
    if {$start_port} {
      return scan_head
    }
    if {[leaf_of $start_inst] eq [leaf_of $end_inst] && [leaf_of $end_inst] ne ""} {
      return scan_same_leaf
    }
    return scan_other_leaf
  }
  if {$start_port} {
    return port
  }
  if {[regexp {(rst|reset)_sync/rst_out} [$start_inst getName]]} {
    return reset
  }
  if {$start_clock ne $end_clock} {
    return crossing
  }
  if {$end_clock eq "core_clk"} {
    return core
  }
  return cfg
}

set handle [open $::env(DRIFT_OUT) w]
puts $handle "# endpoint slack_ps hold_buffers start start_clock end_clock class"
set written 0
foreach path $paths {
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  set start [get_property $path startpoint]
  set start_name [get_full_name $start]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  set slack [get_property $path slack]
  set class "-"
  if {$::env(DRIFT_CLASSIFY)} {
    set class [endpoint_class $end $start $start_clock $end_clock]
  }
  puts $handle [list $end_name [format %.2f $slack] [hold_buffers_on $path] \
                  $start_name $start_clock $end_clock $class]
  incr written
}
close $handle
puts "DRIFT done: $written endpoints"
