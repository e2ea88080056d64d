# =====================================================================
# eco_route.tcl
# Incremental detailed route of an ECO session
# =====================================================================

# DRT-1231 ("Pin ... does not have access point") is raised by a search
# and repair worker of the detailed router (FlexDR_init.cpp), when a pin
# enters the worker because its net's wire touches it inside the worker's
# box but none of the pin's access points lies in that box. In a full route
# the router wires each pin to an access point that it keeps in memory. An
# ECO session reads the wires back from the database, without that mark,
# and computes the access points afresh, so a wire end on a pin away from
# them, with a worker's edge between, stops the route. Where it happens
# follows the violations that the ECO leaves, not the nets that it changed
# (run R16: the SI pin of u_gradient/line[131], four times, with 7 or 15
# buffers and wherever they stood). Such a net's wire is taken off and the
# net routed again from a new guide, and the route starts over, up to four
# times. The runs R20 and R21 did not meet it.
proc eco_detailed_route {report log} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 4} {incr round} {
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      return $round
    }
    set source [open $log]
    set text [read $source]
    close $source
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "ECO: detailed route stopped ($message)"
    }
    set pin [string map {\\ {}} $pin]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: detailed route stopped on $pin, which is on no net"
    }
    set net [$iterm getNet]

    # The pin's shape, its access points and the net's wire, for the log
    set box [$iterm getBBox]
    utl::warn FLW 968 [format "ECO: %s on net %s has no access point in a window; pin at (%.3f %.3f) to (%.3f %.3f)" \
      $pin [$net getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    foreach point [$iterm getPrefAccessPoints] {
      set location [$point getPoint]
      utl::info FLW 969 [format "ECO: access point of %s at (%.3f %.3f) on %s" $pin \
        [expr {[$location getX] / 1000.0}] [expr {[$location getY] / 1000.0}] [[$point getLayer] getName]]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dumpDecoder4Net $net
    }

    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }
  error "ECO: detailed route stopped four times on pins without access points"
}
