# ------------------------------------------------------------------
# layout.toml
# Sign-off settings that follow the implementation
# ------------------------------------------------------------------

# The files under judgement, in the build folder. -D database=... names an
# earlier stage's (floorplan.odb, placed.odb, cts.odb, routed.odb) for a
# single check, and the metal-only ECO stage names its own three.
[vars]
database = "final.odb"
netlist  = "synth.v"
layout   = "final.gds"

[files]
synth = "build/gavia_ccm/$netlist"
odb   = "build/gavia_ccm/$database"
gds   = "build/gavia_ccm/$layout"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Port budgets of the tester interface
# ------------------------------------------------------------------

# Scan ports are timed against core_clk in the functional mode too, and
# every port against its clock at the 10 ns shift period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_bridge/req_level*", "u_cfg_bridge/ack_level*"]
modes  = ["func"]
reason = "register-port request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge/acc_we*", "u_cfg_bridge/acc_addr*", "u_cfg_bridge/acc_wdata*"]
modes  = ["func"]
reason = "held write flag, address and data, qualified by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge/read_hold*"]
modes  = ["func"]
reason = "read-data hold, qualified by the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous core reset pin into its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous configuration reset pin into its two-stage reset synchronizer"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["rec_data[0]", "rec_data[1]"]
reason = "bits 1:0 of the tile record are defined as 0 (Gavia-CCM specification, section 10)"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, so address bits 1:0 are ignored (Gavia-CCM specification, section 3)"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Bumps on a 43.2 x 50 um array, VDD and VSS alternating 21.6 um apart
# along each row. A bump's 16 um pad lands on the M9 strap under it, so
# each bump feeds five points along 16 um of that strap.
[power]
sources.VDD = [
  ["M9",   8.28,  22.0], ["M9",   8.28,  26.0], ["M9",   8.28,  30.0], ["M9",   8.28,  34.0], ["M9",   8.28,  38.0],
  ["M9",  51.48,  22.0], ["M9",  51.48,  26.0], ["M9",  51.48,  30.0], ["M9",  51.48,  34.0], ["M9",  51.48,  38.0],
  ["M9",  94.68,  22.0], ["M9",  94.68,  26.0], ["M9",  94.68,  30.0], ["M9",  94.68,  34.0], ["M9",  94.68,  38.0],
  ["M9", 137.88,  22.0], ["M9", 137.88,  26.0], ["M9", 137.88,  30.0], ["M9", 137.88,  34.0], ["M9", 137.88,  38.0],
  ["M9", 181.08,  22.0], ["M9", 181.08,  26.0], ["M9", 181.08,  30.0], ["M9", 181.08,  34.0], ["M9", 181.08,  38.0],
  ["M9", 224.28,  22.0], ["M9", 224.28,  26.0], ["M9", 224.28,  30.0], ["M9", 224.28,  34.0], ["M9", 224.28,  38.0],
  ["M9",   8.28,  72.0], ["M9",   8.28,  76.0], ["M9",   8.28,  80.0], ["M9",   8.28,  84.0], ["M9",   8.28,  88.0],
  ["M9",  51.48,  72.0], ["M9",  51.48,  76.0], ["M9",  51.48,  80.0], ["M9",  51.48,  84.0], ["M9",  51.48,  88.0],
  ["M9",  94.68,  72.0], ["M9",  94.68,  76.0], ["M9",  94.68,  80.0], ["M9",  94.68,  84.0], ["M9",  94.68,  88.0],
  ["M9", 137.88,  72.0], ["M9", 137.88,  76.0], ["M9", 137.88,  80.0], ["M9", 137.88,  84.0], ["M9", 137.88,  88.0],
  ["M9", 181.08,  72.0], ["M9", 181.08,  76.0], ["M9", 181.08,  80.0], ["M9", 181.08,  84.0], ["M9", 181.08,  88.0],
  ["M9", 224.28,  72.0], ["M9", 224.28,  76.0], ["M9", 224.28,  80.0], ["M9", 224.28,  84.0], ["M9", 224.28,  88.0],
  ["M9",   8.28, 122.0], ["M9",   8.28, 126.0], ["M9",   8.28, 130.0], ["M9",   8.28, 134.0], ["M9",   8.28, 138.0],
  ["M9",  51.48, 122.0], ["M9",  51.48, 126.0], ["M9",  51.48, 130.0], ["M9",  51.48, 134.0], ["M9",  51.48, 138.0],
  ["M9",  94.68, 122.0], ["M9",  94.68, 126.0], ["M9",  94.68, 130.0], ["M9",  94.68, 134.0], ["M9",  94.68, 138.0],
  ["M9", 137.88, 122.0], ["M9", 137.88, 126.0], ["M9", 137.88, 130.0], ["M9", 137.88, 134.0], ["M9", 137.88, 138.0],
  ["M9", 181.08, 122.0], ["M9", 181.08, 126.0], ["M9", 181.08, 130.0], ["M9", 181.08, 134.0], ["M9", 181.08, 138.0],
  ["M9", 224.28, 122.0], ["M9", 224.28, 126.0], ["M9", 224.28, 130.0], ["M9", 224.28, 134.0], ["M9", 224.28, 138.0],
]
sources.VSS = [
  ["M9",  26.68,  22.0], ["M9",  26.68,  26.0], ["M9",  26.68,  30.0], ["M9",  26.68,  34.0], ["M9",  26.68,  38.0],
  ["M9",  69.88,  22.0], ["M9",  69.88,  26.0], ["M9",  69.88,  30.0], ["M9",  69.88,  34.0], ["M9",  69.88,  38.0],
  ["M9", 113.08,  22.0], ["M9", 113.08,  26.0], ["M9", 113.08,  30.0], ["M9", 113.08,  34.0], ["M9", 113.08,  38.0],
  ["M9", 156.28,  22.0], ["M9", 156.28,  26.0], ["M9", 156.28,  30.0], ["M9", 156.28,  34.0], ["M9", 156.28,  38.0],
  ["M9", 199.48,  22.0], ["M9", 199.48,  26.0], ["M9", 199.48,  30.0], ["M9", 199.48,  34.0], ["M9", 199.48,  38.0],
  ["M9",  26.68,  72.0], ["M9",  26.68,  76.0], ["M9",  26.68,  80.0], ["M9",  26.68,  84.0], ["M9",  26.68,  88.0],
  ["M9",  69.88,  72.0], ["M9",  69.88,  76.0], ["M9",  69.88,  80.0], ["M9",  69.88,  84.0], ["M9",  69.88,  88.0],
  ["M9", 113.08,  72.0], ["M9", 113.08,  76.0], ["M9", 113.08,  80.0], ["M9", 113.08,  84.0], ["M9", 113.08,  88.0],
  ["M9", 156.28,  72.0], ["M9", 156.28,  76.0], ["M9", 156.28,  80.0], ["M9", 156.28,  84.0], ["M9", 156.28,  88.0],
  ["M9", 199.48,  72.0], ["M9", 199.48,  76.0], ["M9", 199.48,  80.0], ["M9", 199.48,  84.0], ["M9", 199.48,  88.0],
  ["M9",  26.68, 122.0], ["M9",  26.68, 126.0], ["M9",  26.68, 130.0], ["M9",  26.68, 134.0], ["M9",  26.68, 138.0],
  ["M9",  69.88, 122.0], ["M9",  69.88, 126.0], ["M9",  69.88, 130.0], ["M9",  69.88, 134.0], ["M9",  69.88, 138.0],
  ["M9", 113.08, 122.0], ["M9", 113.08, 126.0], ["M9", 113.08, 130.0], ["M9", 113.08, 134.0], ["M9", 113.08, 138.0],
  ["M9", 156.28, 122.0], ["M9", 156.28, 126.0], ["M9", 156.28, 130.0], ["M9", 156.28, 134.0], ["M9", 156.28, 138.0],
  ["M9", 199.48, 122.0], ["M9", 199.48, 126.0], ["M9", 199.48, 130.0], ["M9", 199.48, 134.0], ["M9", 199.48, 138.0],
]
