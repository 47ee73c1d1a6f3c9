# ============================================================================
# views.tcl : hand-off netlist, parasitics and timing model of a corner
# ============================================================================
# One corner a session: with several corners loaded, the fast model takes
# the slow clock-to-output and hides hold misses at the chip level.

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
file mkdir $views

read_views $corner
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.$corner.spef

# ----------------------------------------------------------------------------
# Netlist and timing model
# ----------------------------------------------------------------------------
if {$corner eq "SS"} {
    write_verilog $views/$design.v
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner $views/$design.$corner.lib
