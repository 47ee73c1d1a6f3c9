# ============================================================================
# extract.tcl : parasitics of the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/6_final.odb
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
