# =====================================================================
# spares.tcl
# Spare-cell clusters on a grid over the rows
# =====================================================================

# Sourced after global placement, ahead of the scan stitch, so that the
# spare flops join the chains and every spare is legalized with the rest.
# The grid is derived in the specification (spare cells).

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set halo  1.0

# Cluster content: the synthesized netlist's commonest drive and
# threshold for each kind
set spare_content {
  ff0   SDFHx1_ASAP7_75t_L   flop
  ff1   SDFHx1_ASAP7_75t_L   flop
  inv0  INVx1_ASAP7_75t_R    low
  inv1  INVx1_ASAP7_75t_R    low
  buf0  BUFx2_ASAP7_75t_SL   low
  buf1  BUFx2_ASAP7_75t_SL   low
  nand0 NAND2x1_ASAP7_75t_R  low
  nand1 NAND2x1_ASAP7_75t_R  low
  nor0  NOR2x1_ASAP7_75t_R   high
  nor1  NOR2x1_ASAP7_75t_R   high
  aoi0  AOI21x1_ASAP7_75t_R  low
  oai0  OAI21x1_ASAP7_75t_R  high
  xnor0 XNOR2x2_ASAP7_75t_R  high
  tielo TIELOx1_ASAP7_75t_L  tie
  tiehi TIEHIx1_ASAP7_75t_L  tie
}

# ---------------------------------------------------------------------
# SRAM rows and pin channels
# ---------------------------------------------------------------------

set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]

set north {}
set south {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set rect [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                 [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  if {[lindex $rect 1] > ($core_y0 + $core_y1) / 2} {
    lappend north $rect
  } else {
    lappend south $rect
  }
}
set north [lsort -real -index 0 $north]
set south [lsort -real -index 0 $south]
if {[llength $north] != 5 || [llength $south] != 5} {
  utl::error FLW 970 "spares: expected two rows of five SRAMs, found [llength $north] and [llength $south]"
}

# A gap under 15 um between two banks is a pin channel; wider gaps and
# the ends of each row hold ordinary rows
proc spare_row_spans {rects x0 x1 halo} {
  set spans {}
  set channels {}
  set left $x0
  foreach rect $rects {
    lassign $rect mx0 my0 mx1 my1
    set gap [expr {$mx0 - $left}]
    if {$left == $x0 || $gap >= 15.0} {
      lappend spans [list $left [expr {$mx0 - $halo}]]
    } else {
      lappend channels [list [expr {$left - $halo}] $mx0]
    }
    set left [expr {$mx1 + $halo}]
  }
  lappend spans [list $left $x1]
  return [list $spans $channels]
}

lassign [spare_row_spans $north $core_x0 $core_x1 $halo] north_spans north_channels
lassign [spare_row_spans $south $core_x0 $core_x1 $halo] south_spans south_channels
set band_low  [lindex $south 0 3]
set band_high [lindex $north 0 1]

# ---------------------------------------------------------------------
# Grid nodes
# ---------------------------------------------------------------------

set nodes {}

# SRAM rows: each free span gets a small lattice, two columns by three
# rows where it is wide, one by two in the gaps between banks
foreach {spans y0 y1} [list $north_spans $band_high $core_y1 $south_spans $core_y0 $band_low] {
  foreach span $spans {
    lassign $span x0 x1
    if {$x1 - $x0 > 25.0} {
      set columns 2
      set rows 3
    } else {
      set columns 1
      set rows 2
    }
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        lappend nodes [list [expr {$x0 + ($x1 - $x0) * ($i + 0.5) / $columns}] \
                            [expr {$y0 + ($y1 - $y0) * ($j + 0.5) / $rows}]]
      }
    }
  }
}

# Band between the SRAM rows: four rows of nodes, the outer ones one halo
# further from the band's edge. Columns stand 9 um either side of each
# channel's centre, clear of its mouth, and the spans between are filled
# evenly with gaps under 2 * (20 um - the rows' half pitch).
set pitch     [expr {($band_high - $band_low - 2 * $halo) / 4.0}]
set edge      [expr {$pitch / 2 + $halo}]
set max_gap   [expr {2 * (20.0 - $pitch / 2)}]
set anchors {}
foreach channel [lsort -unique -real -index 0 [concat $north_channels $south_channels]] {
  set middle [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  lappend anchors [expr {$middle - 9.0}] [expr {$middle + 9.0}]
}
set columns {}
set previous ""
foreach anchor $anchors {
  if {$previous eq ""} {
    set gaps [expr {int(ceil(($anchor - $core_x0 - $max_gap / 2) / $max_gap))}]
    set gap [expr {($anchor - $core_x0) / ($gaps + 0.5)}]
    for {set k $gaps} {$k > 0} {incr k -1} {
      lappend columns [expr {$anchor - $k * $gap}]
    }
  } else {
    set gaps [expr {int(ceil(($anchor - $previous) / $max_gap))}]
    for {set k 1} {$k < $gaps} {incr k} {
      lappend columns [expr {$previous + $k * ($anchor - $previous) / $gaps}]
    }
  }
  lappend columns $anchor
  set previous $anchor
}
set gaps [expr {int(ceil(($core_x1 - $previous - $max_gap / 2) / $max_gap))}]
set gap [expr {($core_x1 - $previous) / ($gaps + 0.5)}]
for {set k 1} {$k <= $gaps} {incr k} {
  lappend columns [expr {$previous + $k * $gap}]
}
foreach x $columns {
  for {set j 0} {$j < 4} {incr j} {
    lappend nodes [list $x [expr {$band_low + $edge + $j * $pitch}]]
  }
}

# ---------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------

# The spare flops take the clock and scan enable of the ordinary core_clk
# flops: the commonest clock net among flops whose net holds no clock
# gate output, and the commonest SE net
set clock_count [dict create]
set enable_count [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated 0
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {!$gated && [llength [$clock getBTerms]] == 1 && [[lindex [$clock getBTerms] 0] getName] eq "core_clk"} {
    dict incr clock_count [$clock getName]
  }
  dict incr enable_count [[[$inst findITerm SE] getNet] getName]
}
if {[dict size $clock_count] == 0} {
  utl::error FLW 971 "spares: no ungated core_clk flop found"
}
set spare_clock  [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_count] 0]]
set spare_enable [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_count] 0]]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dont_touch {}
set index 0
foreach node [lsort -real -index 1 [lsort -real -index 0 $nodes]] {
  lassign $node x y
  set prefix [format "spare_c%02d" $index]
  set low  [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]

  # Three rows, packed from the node outwards
  set row_x [list 0 0 0]
  set cells {}
  set slot 0
  foreach {role master kind} $spare_content {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    set line [expr {$slot % 3}]
    set offset [lindex $row_x $line]
    lset row_x $line [expr {$offset + [[$inst getMaster] getWidth] + $site_width}]
    lappend cells [list $inst $line $offset]
    incr slot

    switch $kind {
      flop {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $spare_enable
        [$inst findITerm CLK] connect $spare_clock
      }
      low - high {
        set tie [expr {$kind eq "low" ? $low : $high}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
        lappend dont_touch $inst
      }
      tie {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect [expr {$role eq "tielo" ? $low : $high}]
          }
        }
        lappend dont_touch $inst
      }
    }
  }

  set node_x [expr {round($x * 1000)}]
  set node_y [expr {round($y * 1000)}]
  foreach cell $cells {
    lassign $cell inst line offset
    set width [lindex $row_x $line]
    set cell_x [expr {$node_x - $width / 2 + $offset}]
    set cell_x [expr {[$core xMin] + (($cell_x - [$core xMin]) / $site_width) * $site_width}]
    set cell_y [expr {$node_y + ($line - 1) * $row_height}]
    set cell_y [expr {[$core yMin] + (($cell_y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
  }
  incr index
}

# Supplies before dont_touch, which global_connect passes over
global_connect
foreach inst $dont_touch {
  $inst setDoNotTouch 1
}
utl::info FLW 972 [format "spares: %d clusters, %d cells, flops on %s, columns at %s um" \
  $index [expr {$index * [llength $spare_content] / 3}] [$spare_clock getName] \
  [join [lmap x $columns {format %.1f $x}] { }]]
