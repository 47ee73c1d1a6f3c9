# ============================================================================
# route.tcl : global and detailed routing, filler
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] rules.tcl]

read_views {SS FF}
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_modes {SS FF}
propagate_clocks
source $platform/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $signal_layers
route_trunks_high
apply_padding

# A hook of the router may add its own per-net settings here.
if {[info exists ::env(FLOW_PRE_ROUTE_HOOK)]} {
    source $::env(FLOW_PRE_ROUTE_HOOK)
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 carries the cells' pin access and M6 and M7 lose a quarter of their
# tracks to the chip, so those layers are derated further than the others.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20

global_route -congestion_iterations 100 -congestion_report_file $build/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] repairs.tcl]
repairs_start $build/5_1_repairs.tsv
repair_timing -setup -setup_margin 10
repairs_log setup
repair_timing -hold -hold_margin $hold_margin_route {*}$hold_options
repairs_log hold

# Hold buffers that drive long wires break the slew limit; mend them.
repair_design
repairs_log slew_load
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/5_1_congestion_after.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build/5_1_groute.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1
write_db $build/5_2_route.odb

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Filler goes in last, so that the padding sites beside cells with five or
# more signal pins hold nothing else.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/5_route.odb
