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
# The speed script maps each module for its best delay and then trades
# area back on every path shorter than the module's longest, so short
# stages come out slower than their logic needs. It takes no delay
# target. The warp stages are brought back together by repair (flow.sdc).
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_canonicalize.tcl
