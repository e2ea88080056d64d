# =====================================================================
# synth.mk
# Synthesis settings of Gavia-CCM
# =====================================================================

# Hierarchy is kept down to the smallest module, so cells keep their
# unit's name and the report counts cells by unit. The adder map and the
# generic ABC pass are left out, which maps the arithmetic for speed.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
# ABC sees no wire, derate, uncertainty or scan flop, and relaxes adders
# into ripple chains while they meet its target, so it aims 190 ps short
export ABC_CLOCK_PERIOD_IN_PS  = 750
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_canonicalize.tcl
