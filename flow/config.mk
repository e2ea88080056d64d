# =====================================================================
# config.mk
# OpenROAD-flow-scripts settings of Gavia-CCM
# =====================================================================

export GAVIA_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR           = $(GAVIA_ROOT)/flow

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------

export DESIGN_NAME     = gavia_ccm
export DESIGN_NICKNAME = gavia_ccm
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(GAVIA_ROOT)/rtl/*.sv))
export SDC_FILE       = $(GAVIA_ROOT)/constraints/flow.sdc

# The flow reads a results copy of the SDC; hooks source the real one
export GAVIA_FLOW_SDC = $(GAVIA_ROOT)/constraints/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ---------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------

# Synthesis maps at the slow corner. Repair sees slow and fast, each
# with the SRAM's only (typical) view.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------

include $(FLOW_DIR)/synth.mk

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

# Outline from the scan netlist's cell area plus the macros at 53%
# (derived in the floorplan document)
include $(FLOW_DIR)/outline.mk

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock nets stay on M5 to M7, as the tree's wire estimate assumes
export MIN_CLK_ROUTING_LAYER = M5

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

# Cells take about 40% of the rows left beside the macros (derived in
# the floorplan document), so the placer spreads them to 60% locally.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_checks.tcl

# ---------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------

# Hold margin of every register endpoint, after the tree and again after
# global route: the drift of hold slack from the global route's estimate
# to sign-off at FF on runs R16 and R18, worst 9.4 ps on core_clk
# functional endpoints and 7.9 on scan hops, with the guard that
# constraints/flow.sdc states. Classes that drift more get
# the rest as hold uncertainty there.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_REPORT_METRICS    = 1

# Repair keeps clear of the 320 ps slew limit, which extraction and the
# fast corner's steeper tables otherwise break. With 15 ps a 106-load net
# in the register file read 326.5 ps at FF once extracted (run R11).
export SLEW_MARGIN = 30
export CAP_MARGIN  = 10

# ---------------------------------------------------------------------
# Routing and reports
# ---------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export GDS_ALLOW_EMPTY      = fakeram.*
