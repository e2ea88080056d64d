# =====================================================================
# base_digest.tcl
# Cells and routing layers of a database, for base_digest
# =====================================================================

read_db $::env(DIGEST_DB)
set block [ord::get_db_block]
set out [open $::env(DIGEST_OUT) w]

puts $out "units [$block getDbUnitsPerMicron]"

# Routing and cut layers
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $out "layer [$layer getName] [$layer getType]"
  }
}

# Library masters
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    puts $out "master [$master getName]"
  }
}

# Cells
set count 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  incr count
}

puts $out "done $count"
close $out
puts "base_digest.tcl: $count cells"
