# ============================================================================
# views_spef.tcl : hand-off parasitics of a corner, extracted from the DEF
# ============================================================================
# The router's own extraction gave about 8% more wire capacitance than the
# sign-off extraction of the same layout, and 4 ps less setup slack at SS.
# The hand-off SPEF is therefore extracted by OpenROAD from the routed DEF,
# with the kit's rules and the via resistances of its setRC.tcl.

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
read_def $build/6_final.def
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.$corner.spef
