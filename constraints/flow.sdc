# =====================================================================
# flow.sdc
# Implementation constraints with the scan enable free
# =====================================================================

# The functional constraints without the scan enable's case analysis, so
# that repair also sees the shift paths. GAVIA_ROOT is set by the Makefile,
# since the flow reads a copy of this file from its results folder.
set ::flow_scan_free 1
source $::env(GAVIA_ROOT)/constraints/func.sdc

# ---------------------------------------------------------------------
# Margins by endpoint class
# ---------------------------------------------------------------------

# Repair runs twice: after the tree on the placement wire estimate, and
# after global route on the routed-database estimate (ORFS's global route
# stage). The second decides what reaches sign-off, so each class's margin
# is the drift of hold slack at FF from that estimate to sign-off's
# extraction, measured endpoint by endpoint (scripts/hold_drift) on runs
# R16 and R18 (runs/excerpts/r17_hold_drift.txt, r18_hold_drift.txt): the
# larger of the class's worst loss and its 99.9th percentile loss plus
# 2 ps, over the endpoints that the estimate put under 30 ps, rounded up,
# and of the two runs the larger. The 2 ps cover a new placement's tail.
#
#                           R16 worst  p99.9   R18 worst  p99.9   margin
#   scan hops, one leaf          5.3    4.5         6.1    4.5        7
#   scan hops, two leaves        7.9    6.6         7.1    6.6        9
#   core_clk functional          9.4    7.1         7.7    6.5       10
#   input and output ports       7.8    7.7         7.5    7.3       10
#   register-port crossing      10.5   10.5        12.5   12.5       15
#   SRAM inputs                 13.2   12.8        11.6   11.3       15
#   scan chain heads            30.6   30.4        25.4   25.3       33
#
# The heads are taken over all 16, none of which the estimate put under
# 30 ps.
#
# A margin sits on a register's clock pin, for its data and scan inputs
# alike, so registers take the largest of theirs: 10 ps, the flow's
# HOLD_SLACK_MARGIN. The classes above it get the rest as hold
# uncertainty on their clock pins here. A pin's own uncertainty replaces
# the clock's for both checks, so every such pin gets its setup and hold
# figure.
set ::flow_setup_uncertainty 28
set ::flow_hold_uncertainty  10
proc flow_hold_class {pins extra} {
  set_clock_uncertainty -setup $::flow_setup_uncertainty $pins
  set_clock_uncertainty -hold [expr {$::flow_hold_uncertainty + $extra}] $pins
}

# Registers behind the data input ports, found on the database through
# buffers and up to six levels of logic
proc flow_port_registers {patterns} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set registers [dict create]
  set seen [dict create]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm clk] ne "NULL"} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $registers]
}

# Register-port crossing, both sides: 15 ps
set flow_crossing_pins [concat [get_pins -quiet -hierarchical u_cfg_bridge/*/CLK] \
                               [all_registers -clock cfg_clk -clock_pins]]
flow_hold_class $flow_crossing_pins 5

# SRAM inputs: 15 ps. Input and output port paths take the registers'
# 10 ps.
flow_hold_class [get_pins -quiet -hierarchical */u_macro/clk] 5

# The first register of each scan chain takes scan_in through its port
# buffer and one long wire: 33 ps
set ::flow_scan_heads {}
foreach register [flow_port_registers {scan_in*}] {
  set ::flow_scan_heads [concat $::flow_scan_heads [get_pins -quiet $register/CLK]]
}
flow_hold_class $::flow_scan_heads 23

# ---------------------------------------------------------------------
# Warp stage balance
# ---------------------------------------------------------------------

# Repair works only on paths that miss, so each warp stage would keep the
# arrival that mapping and placement happen to give it, up to 300 ps apart.
# Paths into the stage registers of the coordinate lanes and interpolators
# are bound here to 650 ps from the launching clock pin, so that repair
# brings their logic down near the issue and select stages, which are short
# by their logic. The bound replaces the period check of these paths in the
# flow only. It is the tighter one while the tree's skew stays under 200 ps,
# and sign-off times them with the functional constraints alone.
set warp_stage_bound 650
set warp_lane   {g_lane*.u_warp_coord}
set warp_interp {g_interp*.u_warp_interp}
set warp_stage_pins {}
foreach pattern [list $warp_lane/sum_reg* $warp_lane/increment* $warp_lane/row_step* \
                      $warp_lane/select* $warp_lane/den_index* $warp_lane/den_select* \
                      $warp_lane/w0_* $warp_lane/w1_* $warp_lane/w2_* $warp_lane/w3_* \
                      $warp_lane/w4_* $warp_lane/w5_* $warp_lane/w6_* $warp_lane/w7_* \
                      $warp_lane/coord* $warp_interp/w11_* $warp_interp/pixel*] {
  set warp_stage_pins [concat $warp_stage_pins [get_pins -hierarchical $pattern/D]]
}
set_max_delay $warp_stage_bound -ignore_clock_latency -to $warp_stage_pins
