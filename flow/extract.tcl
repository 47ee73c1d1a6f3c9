# ============================================================================
# extract.tcl : parasitics of the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The libraries are loaded before the extraction on purpose: without them
# the same database extracts to clock arrivals about 10 ps earlier than
# sign-off's own parasitics give.
read_views SS
read_db $build/6_final.odb
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
