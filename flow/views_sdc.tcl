# ============================================================================
# views_sdc.tcl : stand-alone hand-off constraints of a mode and corner
# ============================================================================
# The committed constraints take their port budgets from a helper of the
# sign-off installation, against the register nearest the mean clock arrival
# of the corner. Here they are read on the routed DEF with the corner's
# parasitics, and the timer writes them back as plain commands, each port
# delay a number against that register. The register differs between
# corners, so each corner gets its own file. The router's timer picked
# another register at FF, 1 ps off sign-off's setup, so OpenROAD writes them.

source [file join [file dirname [info script]] settings.tcl]

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def $build/6_final.def
read_spef $views/$design.$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $views/$design.$mode.$corner.sdc
