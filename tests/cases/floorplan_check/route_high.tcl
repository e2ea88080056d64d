# =====================================================================
# route_high.tcl
# Adds an M8 segment to one routed signal net
# =====================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M8]

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    break
  }
}
set box [$block getCoreArea]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10000}] $y
$encoder end

write_db $::env(CHECK_OUT)
puts "routed [$net getName] on M8"
