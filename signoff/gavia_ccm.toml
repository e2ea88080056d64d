# ------------------------------------------------------------------
# gavia_ccm.toml
# Sign-off configuration of the Gavia-CCM block
# ------------------------------------------------------------------

include = ["signoff/gavia_ccm.limits.toml", "signoff/layout.toml"]
design  = "design.json"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Release 1.3 only. Its metal-only change drives this bit, so the
# allowance stays out of the shared layout settings.
[[allow]]
what   = "constant_output"
names  = ["rec_data[2]"]
reason = "bit 2 of the tile record is 0 in record format 1.3 (Gavia-CCM specification, section 10)"
