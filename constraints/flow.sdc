# =====================================================================
# flow.sdc
# Implementation constraints with the scan enable free
# =====================================================================

# The functional constraints without the scan enable's case analysis, so
# that repair also sees the shift paths. GAVIA_ROOT is set by the Makefile,
# since the flow reads a copy of this file from its results folder.
set ::flow_scan_free 1
source $::env(GAVIA_ROOT)/constraints/func.sdc
