# =====================================================================
# pins.tcl
# Port placement on the die edges
# =====================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set macro_height 42.0
set keep_clear   3.0
set band_low     [expr {[$core yMin] / 1000.0 + $macro_height + $keep_clear}]
set band_high    [expr {[$core yMax] / 1000.0 - $macro_height - $keep_clear}]
set ::die_right  [expr {[$die xMax] / 1000.0}]

# Snap to the pin layer's tracks
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Spread a list of ports over one edge, first name at the high end
proc place_edge {ports side low high} {
  set count [llength $ports]
  set step  [expr {($high - $low) / ($count + 1)}]
  set index 0
  foreach port $ports {
    incr index
    if {$side eq "south"} {
      set x [on_track [expr {$low + $index * $step}] 0.012 0.048]
      place_pin -pin_name $port -layer M5 -location [list $x 0] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      set y [on_track [expr {$high - $index * $step}] 0.012 0.048]
      set x [expr {$side eq "west" ? 0 : $::die_right}]
      place_pin -pin_name $port -layer M4 -location [list $x $y] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    }
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ---------------------------------------------------------------------
# West: pixel input, core clock and reset in the middle
# ---------------------------------------------------------------------

set west [concat [bus s_axis_tdata 63 32] \
                 {s_axis_tvalid s_axis_tready} \
                 {core_clk core_rst_n} \
                 {s_axis_tlast} [bus s_axis_tuser 1] [bus s_axis_tid 1] \
                 [bus s_axis_tdata 31]]
place_edge $west west $band_low $band_high

# ---------------------------------------------------------------------
# East: records, register port, configuration clock and reset
# ---------------------------------------------------------------------

set east [concat [bus rec_data 31] {rec_valid rec_ready} \
                 {reg_req reg_we reg_ack} [bus reg_addr 15] \
                 {cfg_clk cfg_rst_n} \
                 [bus reg_wdata 31] [bus reg_rdata 31]]
place_edge $east east $band_low $band_high

# ---------------------------------------------------------------------
# South: scan, west of the south macro row
# ---------------------------------------------------------------------

# The source banks start at 42% of the core width less half their
# 106.88 um row (macro_place.tcl), so the south edge is free up to there.
set core_left  [expr {[$core xMin] / 1000.0}]
set core_width [expr {([$core xMax] - [$core xMin]) / 1000.0}]
set scan_low   [expr {$core_left + 2.0}]
set scan_high  [expr {$core_left + 0.42 * $core_width - 106.88 / 2 - $keep_clear}]
set south [concat {scan_en} [bus scan_in 15] [bus scan_out 15]]
place_edge $south south $scan_low $scan_high
