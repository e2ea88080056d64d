# =====================================================================
# drop_cluster.tcl
# Copy of a database without one spare cluster
# =====================================================================

read_db $::env(DROP_FROM)
set block [ord::get_db_block]
set pattern "^spare_c$::env(DROP_CLUSTER)_\[a-z\]+\[0-9\]*\$"

# Used spares of the cluster go too, by the names they carry now
set renamed [dict create]
if {[info exists ::env(DROP_USED)] && $::env(DROP_USED) ne ""} {
  set file [open $::env(DROP_USED)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> spare current] && [regexp $pattern $spare]} {
      dict set renamed $current 1
    }
  }
  close $file
}

# ODB refuses to destroy dont_touch cells, so the flag goes first
set nets [dict create]
set dropped 0
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]] && ![dict exists $renamed [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr dropped
}
if {$dropped == 0} {
  puts "no cells of cluster $::env(DROP_CLUSTER)"
  exit 1
}

# Tie nets left without pins
set emptied 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}

write_db $::env(DROP_TO)
puts "dropped $dropped cells and $emptied nets of cluster $::env(DROP_CLUSTER)"
