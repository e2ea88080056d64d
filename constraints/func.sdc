# =====================================================================
# func.sdc
# Functional-mode constraints of Gavia-CCM
# =====================================================================

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------

create_clock -name core_clk -period 941  [get_ports core_clk]
create_clock -name cfg_clk  -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------

# Scan shift is off in this mode. The flow leaves scan_en free (it sets
# ::flow_scan_free before reading this file) so that shift paths get hold
# repair too.
if {![info exists ::flow_scan_free]} {
  # Functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------
# Pixel input (core_clk, west)
# ---------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set pixel_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] s_axis_tid[*]}]
set pixel_out [get_ports s_axis_tready]

set_input_delay  {*}$core_outside -max 380 $pixel_in
set_input_delay  {*}$core_outside -min 0   $pixel_in
set_output_delay {*}$core_outside -max 380 $pixel_out
set_output_delay {*}$core_outside -min 0   $pixel_out

# ---------------------------------------------------------------------
# Tile records (core_clk, east)
# ---------------------------------------------------------------------

set record_in  [get_ports rec_ready]
set record_out [get_ports {rec_data[*] rec_valid}]

set_input_delay  {*}$core_outside -max 470 $record_in
set_input_delay  {*}$core_outside -min 0   $record_in
set_output_delay {*}$core_outside -max 470 $record_out
set_output_delay {*}$core_outside -min 0   $record_out

# ---------------------------------------------------------------------
# Scan ports (core_clk, south)
# ---------------------------------------------------------------------

set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

set_input_delay  {*}$core_outside -max 380 $scan_in_ports
set_input_delay  {*}$core_outside -min 0   $scan_in_ports
set_output_delay {*}$core_outside -max 380 $scan_out_ports
set_output_delay {*}$core_outside -min 0   $scan_out_ports

if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------
# Register port (cfg_clk, east)
# ---------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]

set register_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_rdata[*] reg_ack}]

set_input_delay  {*}$cfg_outside -max 2250 $register_in
set_input_delay  {*}$cfg_outside -min 0    $register_in
set_output_delay {*}$cfg_outside -max 2250 $register_out
set_output_delay {*}$cfg_outside -min 0    $register_out

# ---------------------------------------------------------------------
# Register-port crossing
# ---------------------------------------------------------------------

# The request level enters core_clk through a two-flop synchronizer, and
# the held address, data and write flag are qualified by that synchronized
# request. The fields change only at a capture, which raises the request
# level at the same cfg_clk edge and comes only after the core has dropped
# the request before, and no reset changes them (Gavia-CCM specification,
# section 12.3). The core uses them at the earliest two core edges after
# its synchronizer takes the level, so every bit, bounded to one core
# period, is settled before that edge whatever the skew between bits.
# Bound them to one core period and drop the hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The acknowledge level returns through a two-flop synchronizer, and the
# read-data hold is qualified by that synchronized acknowledge. Bound them
# to one core period and drop the hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Both directions are qualified by a synchronized level, so no hold check
# applies in this mode. The flow keeps the hold checks, at the clocks'
# common edge, because shift mode runs both clocks from one tester source
# and times these paths for hold there.
if {![info exists ::flow_scan_free]} {
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
}

# ---------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------

# Both resets are asynchronous at the pins and enter their domains through
# two-stage synchronizers. Bound each to its own clock's period.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset synchronizer takes the pin at any time
set_false_path -hold -from [get_ports core_rst_n]

# Asynchronous configuration reset, bound to one cfg_clk period
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The configuration reset synchronizer takes the pin at any time
set_false_path -hold -from [get_ports cfg_rst_n]
