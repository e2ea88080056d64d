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

# Repair keeps 10 ps of hold margin (HOLD_SLACK_MARGIN). Three classes of
# endpoint read up to 14 ps worse at sign-off than at repair, so they get
# 10 ps more hold uncertainty here. The SRAM inputs need 50 ps of hold in
# a typical-only view, paths from input ports count from a clock arrival
# that the tree moves, and the register-port crossing is timed at the two
# clocks' common edge.
#
# A pin's own uncertainty replaces the clock's for both checks, so every
# pin gets its setup and hold figure.
set flow_setup_uncertainty 28
set flow_hold_uncertainty  10
set flow_hold_extra        10
set flow_hold_pins [dict create]
proc flow_hold_class {pins} {
  foreach pin $pins {
    dict set ::flow_hold_pins [get_full_name $pin] $pin
  }
}

# SRAM inputs
flow_hold_class [get_pins -quiet -hierarchical */u_macro/clk]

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

foreach register [flow_port_registers {s_axis_* rec_ready reg_req reg_we reg_addr* reg_wdata* scan_in*}] {
  flow_hold_class [get_pins -quiet $register/CLK]
  flow_hold_class [get_pins -quiet $register/clk]
}

# Register-port crossing, both sides
flow_hold_class [get_pins -quiet -hierarchical u_cfg_bridge/*/CLK]
flow_hold_class [all_registers -clock cfg_clk -clock_pins]

set flow_hold_list [dict values $flow_hold_pins]
set_clock_uncertainty -setup $flow_setup_uncertainty $flow_hold_list
set_clock_uncertainty -hold [expr {$flow_hold_uncertainty + $flow_hold_extra}] $flow_hold_list

# The first register of each scan chain takes scan_in through its port
# buffer and one long wire. In run R12 that path read 23.6 ps worse at
# sign-off than at repair, which the class's 10 ps did not cover, so the
# sixteen chain heads get 30 ps over the clock's hold uncertainty.
set flow_hold_scan_head 30
set flow_scan_heads {}
foreach register [flow_port_registers {scan_in*}] {
  set flow_scan_heads [concat $flow_scan_heads [get_pins -quiet $register/CLK]]
}
set_clock_uncertainty -hold [expr {$flow_hold_uncertainty + $flow_hold_scan_head}] $flow_scan_heads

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
