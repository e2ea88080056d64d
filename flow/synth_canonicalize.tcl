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

# Registers keep the RTL's names, one flop for each register bit, so that
# sign-off's rtl check pairs the final netlist with the RTL register by
# register, by name. Two steps of the stock synthesis undo that: opt_merge
# joins registers of the same inputs (w1_r0[15] into w1_t[511] in each warp
# lane, the sign copies of w5_r1, and others), and fsm recodes state
# registers under private names (the loader's state became _11592_ and
# _11593_). The check then has to find those partners by simulation, and
# the tree stage's timing repair was enough to make that search fail (run
# R14). A keep on each register cell stops the merge (enable and reset
# inference still run), and an fsm encoding of none on every wire stops the
# recoding. The cost is 91 flops (14,240 against 14,149).
select -assert-any {t:$*dff*}
setattr -set keep 1 {t:$*dff*}
setattr -set fsm_encoding {"none"} w:*
