# ------------------------------------------------------------------
# gavia_ccm.limits.toml
# Sign-off limits of the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 98000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.028]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "rec_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

[[goal]]
figure = "bench_tile_cycles"
max    = 1300

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# 238.356 x 159.57 um die: the scan netlist's cells and SRAMs at 53%
# utilization, 1.5 to 1
[[goal]]
figure = "die_area_um2"
max    = 38035
