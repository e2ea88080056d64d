# =====================================================================
# shift.sdc
# Scan-shift constraints of Gavia-CCM
# =====================================================================

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------

# The tester drives both clocks at 100 MHz from one source, so they are
# timed together and the chains cross between them through lockup latches.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------

# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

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
# Scan ports (core_clk, south)
# ---------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

set_input_delay  {*}$core_outside -max 2000 $scan_in_ports
set_input_delay  {*}$core_outside -min 0    $scan_in_ports
set_output_delay {*}$core_outside -max 2000 $scan_out_ports
set_output_delay {*}$core_outside -min 0    $scan_out_ports

# ---------------------------------------------------------------------
# Pixel input and tile records (core_clk)
# ---------------------------------------------------------------------

set core_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] s_axis_tid[*] rec_ready}]
set core_out [get_ports {s_axis_tready rec_data[*] rec_valid}]

set_input_delay  {*}$core_outside -max 2000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 2000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out

# ---------------------------------------------------------------------
# Register port (cfg_clk)
# ---------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]

set register_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_rdata[*] reg_ack}]

set_input_delay  {*}$cfg_outside -max 2000 $register_in
set_input_delay  {*}$cfg_outside -min 0    $register_in
set_output_delay {*}$cfg_outside -max 2000 $register_out
set_output_delay {*}$cfg_outside -min 0    $register_out

# ---------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------

# Both resets stay asynchronous at the pins in this mode. Bound each to
# the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset synchronizer takes the pin at any time
set_false_path -hold -from [get_ports core_rst_n]

# Asynchronous configuration reset, bound to the shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The configuration reset synchronizer takes the pin at any time
set_false_path -hold -from [get_ports cfg_rst_n]
