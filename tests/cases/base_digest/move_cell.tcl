# =====================================================================
# move_cell.tcl
# Copy of a database with one cell a site over
# =====================================================================

read_db $::env(MOVE_FROM)
set block [ord::get_db_block]

# First standard cell by name, spares aside
set chosen ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^spare_} [$inst getName]]} {
    continue
  }
  if {$chosen eq "" || [string compare [$inst getName] [$chosen getName]] < 0} {
    set chosen $inst
  }
}
if {$chosen eq ""} {
  puts "no standard cell to move"
  exit 1
}

# Its row's site
lassign [$chosen getLocation] x y
set site ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
    set site [$row getSite]
    break
  }
}
if {$site eq ""} {
  puts "no row under [$chosen getName]"
  exit 1
}
set width [$site getWidth]

$chosen setLocation [expr {$x + $width}] $y
write_db $::env(MOVE_TO)
puts "moved [$chosen getName] by $width from $x $y to [expr {$x + $width}] $y"
