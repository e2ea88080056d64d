# =====================================================================
# outline.mk
# Die and core outline of Gavia-CCM
# =====================================================================

# Scan netlist 12,502 um2 (synthesis 11,584 plus 918 for 12,593 scan
# flops), taps about 190 um2 and macros 7,022 um2, at 53% of the core.
# Core width and height are whole sites (0.054 um) and rows (0.27 um).
export CORE_AREA = 1.08 1.08 237.276 158.49
export DIE_AREA  = 0 0 238.356 159.57
