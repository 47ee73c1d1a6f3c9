# ============================================================================
# place.tcl : scan swap, global placement, chains and legal placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_views SS
read_db $build/2_floorplan.odb
read_modes SS
source $platform/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $signal_layers
route_trunks_high
apply_padding

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
swap_scan_flops

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The first pass places for wire length alone and only serves the chains.
global_placement -density $::env(PLACE_DENSITY) -skip_initial_place
stitch_scan_chains

# Every port that switches meets a buffer first, so that the outside load
# and driver of the specification see one known cell. The scan ports are
# joined above, so they get theirs too.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_scan_enable

global_placement -density $::env(PLACE_DENSITY) -timing_driven -incremental
write_db $build/3_1_global.odb

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.08 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.08 TIEHIx1_ASAP7_75t_L/H

# A grade with SLVT by slack repairs setup here, with ideal clocks.
if {$slvt eq "slack"} {
    slvt_by_slack 20
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -from [get_ports scan_en] -path_delay max -scenes shift_SS -digits 1
report_design_area

write_db      $build/3_place.odb
write_def     $build/3_place.def
write_verilog $build/3_place.v
