# ============================================================================
# outline.tcl : frozen outline and macro spacing of the lane
# ============================================================================
# Sizes are whole numbers of sites (0.054 um) and rows (0.27 um).

set box_width     238.140
set box_height    238.140
set notch_width   119.070
set notch_height  119.070
set core_margin   1.080

set macro_halo    1.080
set macro_channel 10.044
set macro_gap     2.160
