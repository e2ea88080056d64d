# ------------------------------------------------------------------
# gavia_ccm.toml
# Sign-off configuration of the Gavia-CCM block
# ------------------------------------------------------------------

include = ["signoff/gavia_ccm.limits.toml", "signoff/layout.toml"]
design  = "design.json"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
