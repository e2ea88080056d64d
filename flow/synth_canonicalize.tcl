# =====================================================================
# synth_canonicalize.tcl
# Clock gates onto ICG cells, SRAMs kept as black boxes
# =====================================================================

# Clock gates. The slang front end names each instance's module apart
# (ccm_clock_gate$gavia_ccm.u_gate), so the instances are retyped to the
# plain name that the map file defines.
foreach module [tee -q -s result.string select -list-mod ccm_clock_gate*] {
  chtype -map $module ccm_clock_gate
}
techmap -map $::env(GAVIA_ROOT)/flow/clock_gate_map.v
hierarchy -top $::env(DESIGN_NAME)
select -assert-none t:ccm_clock_gate*

# The SRAM stays a black box from its Liberty view
select -assert-mod-count 1 =A:blackbox =fakeram_256x64 %i
select -assert-any t:fakeram_256x64
