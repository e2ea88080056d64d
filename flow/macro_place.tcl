# =====================================================================
# macro_place.tcl
# SRAM rows along the north and south core edges
# =====================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top    [expr {[$core yMax] / 1000.0}]
set core_width  [expr {([$core xMax] - [$core xMin]) / 1000.0}]

set macro_width  16.72
set macro_height 42.0
set channel      12.0
set pair_gap     16.0
set ref_gap      20.0

# Banks q and q+4 face each other across a pin channel, q in MY (pins
# east) and q+4 in R0 (pins west). Two such pairs make each row's source
# block, centered at 42% of the width under the warp band.
set pair_width   [expr {2 * $macro_width + $channel}]
set source_width [expr {2 * $pair_width + $pair_gap}]
set source_left  [expr {$core_left + 0.42 * $core_width - $source_width / 2}]
set ref_left     [expr {$source_left + $source_width + $ref_gap}]

# Lower-left corners on the 0.054 um site grid
proc snap {value} {
  return [expr {round($value / 0.054) * 0.054}]
}

# Rows flush with the core edges, on the 0.048 um grid that keeps the
# M4 pins on their tracks, and never outside the core
set north_y [expr {floor(($core_top - $macro_height) / 0.048 + 1e-6) * 0.048}]
set south_y [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
set places [dict create]
foreach {bank pair row} {0 0 north 1 1 north 2 0 south 3 1 south} {
  set x [expr {$source_left + $pair * ($pair_width + $pair_gap)}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  dict set places src$bank [list $x $y MY]
  dict set places src[expr {$bank + 4}] \
    [list [expr {$x + $macro_width + $channel}] $y R0]
}

# Reference banks face east, toward the correlator
dict set places ref0 [list $ref_left $north_y MY]
dict set places ref1 [list $ref_left $south_y MY]

# ---------------------------------------------------------------------
# Place by query on the SRAM master
# ---------------------------------------------------------------------

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_(src|ref)_bank\\?\[(\d+)\\?\]} $name -> kind index]} {
    utl::error FLW 901 "SRAM $name is neither a source nor a reference bank"
  }
  lassign [dict get $places $kind$index] x y orient
  place_macro -macro_name $name -location [list [snap $x] $y] -orientation $orient
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != 10} {
  utl::error FLW 902 "placed $placed SRAMs, expected 10"
}
