# ============================================================================
# extract.tcl : parasitics of the routed database for the skew check
# ============================================================================
# The routed DEF is extracted as sign-off extracts it: the router's own
# extraction of the same layout gave about 8% more wire capacitance, and
# without the libraries loaded the clock arrivals came out about 10 ps early.

source [file join [file dirname [info script]] settings.tcl]

read_views SS
read_def $build/6_final.def
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
