# ------------------------------------------------------------------
# gavia_ccm_eco.toml
# Sign-off of a metal-only change on the final database
# ------------------------------------------------------------------

include = ["signoff/gavia_ccm.limits.toml", "signoff/layout.toml"]
name    = "gavia_ccm-$change"
design  = "build/gavia_ccm/$change/design.json"

[vars]
change = "eco_low_coverage"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Only spares and tie nets are rewired, and fill and taps stay. A used
# spare flop takes its register's name, which frozen counts as no change
# (run R20), so no name is listed under except.
[frozen]
start = "build/gavia_ccm/final.odb"
keep  = ["base_layers", "pins", "outline"]
