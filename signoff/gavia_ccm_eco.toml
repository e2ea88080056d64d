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

# Only spares and tie nets are rewired. A used spare flop takes its
# register's name, which the comparison reads as one cell removed and one
# added: the spare flops, and the registers of the low-coverage change.
[frozen]
start  = "build/gavia_ccm/final.odb"
keep   = ["base_layers", "pins", "outline"]
except = ["spare_c*_ff*",
          "u_normalizer/res_sparse$_SDFFE_PP0P_",
          "u_record/rec_data[2]$_DFFE_PP_",
          "u_record/entry_data[34]$_DFFE_PP_",
          "u_record/entry_data[66]$_DFFE_PP_",
          "u_record/entry_data[98]$_SDFFCE_PN0P_",
          "u_record/last_record[2]$_SDFFE_PP0P_"]
reason = "a used spare flop is renamed to the register that it becomes in the resynthesized netlist"
