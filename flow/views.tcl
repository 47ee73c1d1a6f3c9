# ============================================================================
# views.tcl : hand-off netlist and timing model of a corner
# ============================================================================
# One corner a session: with several corners loaded, the fast model takes
# the slow clock-to-output and hides hold misses at the chip level.

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/$design.$corner.spef

# The model gives each input its port net as one lumped load, so its early
# side is written with the input port nets shorted, which no driver outruns.
read_spef -min $::env(VIEW_PORT_SPEF)

if {[info exists ::env(FLOW_VIEWS_HOOK)]} {
    source $::env(FLOW_VIEWS_HOOK)
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Filler, decap and tap cells have no Liberty view, so the netlist leaves
# them out for the timing tools; the GDS and the DEF keep them.
if {$corner eq "SS"} {
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/$design.v
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner $::env(VIEW_MODEL)
