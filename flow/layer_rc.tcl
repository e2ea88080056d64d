# =====================================================================
# layer_rc.tcl
# Resistance of the M8 and M9 supply mesh
# =====================================================================

# The platform gives M8 and M9 no resistance, which stops the flow's
# drop analysis (PSM-0021). Take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
