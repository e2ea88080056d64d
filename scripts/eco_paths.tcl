# =====================================================================
# eco_paths.tcl
# Worst paths through the spares that a metal-only change used
# =====================================================================
#
# ECO_DB       database after the change
# ECO_SPEF     sign-off's extraction of it at ECO_CORNER (SS, TT or FF)
# ECO_CORNER   kit corner
# ECO_ROOT     checkout

suppress_message STA 1212

proc fail {message} {
  puts "FAIL eco_paths: $message"
  exit 1
}

set corner $::env(ECO_CORNER)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob -nocomplain $library/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2\[12\]*] {
      read_liberty $lib
    }
  }
}
read_liberty $library/fakeram_256x64.lib
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Sign-off's functional mode, its 5% OCV and its extraction
set ::env(GAVIA_ROOT) $::env(ECO_ROOT)
set ::clock_tree_built 1
source $::env(ECO_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $::env(ECO_SPEF)

# ---------------------------------------------------------------------
# Used spares
# ---------------------------------------------------------------------

# A spare whose inputs have left its tie nets, and a flop that carries
# another name than a spare's but stands where the change's netlist has a
# register that the base lacks (given by name)
set outputs {}
set used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set renamed [expr {[lsearch -exact [split $::env(ECO_REGISTERS) ,] $name] >= 0}]
  if {![string match spare_c* $name] && !$renamed} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        ![regexp {^spare_c[0-9]+_(lo|hi)$} [[$iterm getNet] getName]] &&
        [[$iterm getMTerm] getName] ni {SI SE CLK}} {
      set tied 0
    }
  }
  if {$tied && !$renamed} {
    continue
  }
  incr used
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [sta::find_pin $name/[[$iterm getMTerm] getName]]
    }
  }
}
if {$used == 0} {
  fail "no used spare in $::env(ECO_DB)"
}

# ---------------------------------------------------------------------
# Worst setup and hold through them
# ---------------------------------------------------------------------

foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $kind path through the used spares"
  }
  set path [lindex $paths 0]
  set pins [lreverse [[$path path] pins]]
  set start [lindex $pins 0]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set start $pin
      break
    }
  }
  puts [format "ECO_PATH %s %s %.1f %s %s" $corner $kind [expr {[$path slack] * 1e12}] \
    [get_full_name $start] [get_full_name [$path pin]]]
}
puts "ECO_USED $used"
