# ============================================================================
# outline.tcl : frozen outline and macro spacing of the lane
# ============================================================================
# Sizes are whole numbers of sites (0.054 um) and rows (0.27 um).

set box_width     266.220
set box_height    266.220
set notch_width   133.110
set notch_height  133.110
set core_margin   1.080

set macro_halo    1.080
set macro_channel 10.044
set macro_gap     2.160
