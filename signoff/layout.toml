# ------------------------------------------------------------------
# layout.toml
# Sign-off settings that follow the implementation
# ------------------------------------------------------------------

[files]
synth = "build/gavia_ccm/synth.v"
odb   = "build/gavia_ccm/final.odb"
gds   = "build/gavia_ccm/final.gds"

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

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "while shifting, the reset synchronizers take their scan input, so the pins reach no flop"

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
# Power
# ------------------------------------------------------------------

# Bump sites on every other M9 strap, about 43 um apart
[power]
sources.VDD = [
  ["M9",   8.28,  30.0], ["M9",  51.48,  30.0], ["M9",  94.68,  30.0],
  ["M9", 137.88,  30.0], ["M9", 181.08,  30.0], ["M9", 224.28,  30.0],
  ["M9",   8.28,  80.0], ["M9",  51.48,  80.0], ["M9",  94.68,  80.0],
  ["M9", 137.88,  80.0], ["M9", 181.08,  80.0], ["M9", 224.28,  80.0],
  ["M9",   8.28, 130.0], ["M9",  51.48, 130.0], ["M9",  94.68, 130.0],
  ["M9", 137.88, 130.0], ["M9", 181.08, 130.0], ["M9", 224.28, 130.0],
]
sources.VSS = [
  ["M9",   5.08,  30.0], ["M9",  48.28,  30.0], ["M9",  91.48,  30.0],
  ["M9", 134.68,  30.0], ["M9", 177.88,  30.0], ["M9", 221.08,  30.0],
  ["M9",   5.08,  80.0], ["M9",  48.28,  80.0], ["M9",  91.48,  80.0],
  ["M9", 134.68,  80.0], ["M9", 177.88,  80.0], ["M9", 221.08,  80.0],
  ["M9",   5.08, 130.0], ["M9",  48.28, 130.0], ["M9",  91.48, 130.0],
  ["M9", 134.68, 130.0], ["M9", 177.88, 130.0], ["M9", 221.08, 130.0],
]
