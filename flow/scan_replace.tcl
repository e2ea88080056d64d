# =====================================================================
# scan_replace.tcl
# Swaps every flop for its scan twin
# =====================================================================

# Yosys maps the flops to DFFHQN (DFFHQx4 is barred, having no twin).
# Each becomes the SDFH of the same drive and threshold, keeping its
# name and nets, with SE on scan_en. SI is left for the stitch after
# global placement.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for $master"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
  utl::error FLW 912 "$left flops have no scan twin"
}
utl::info FLW 913 "replaced $swapped flops by scan flops"
