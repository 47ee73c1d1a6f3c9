# ============================================================================
# cts.tcl : clock trees, port budgets after the tree, repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] rules.tcl]

read_views {SS FF}
read_db $build/3_place.odb
read_modes {SS FF}
source $platform/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $signal_layers
route_trunks_high
apply_padding

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# Trunks run on M6 and M7 and leaves on the lower layers; the tree is
# estimated with M5's values, which lie between the two.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The skew bound is set by the port registers, which must lie within 25 ps
# of their mean arrival at every corner; at 50 ps they spread to 35 ps. The
# SRAM clock pins stay on the core clock and the builder balances them with
# the registers. Moving them onto register leaves put some SRAMs behind a
# clock gate, and the nearest ungated leaves lay 70 to 150 um away.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -max_skew 20

# ----------------------------------------------------------------------------
# Port budgets follow the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_modes {SS FF}
propagate_clocks
estimate_parasitics -placement
report_clock_skew

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] repairs.tcl]
repairs_start $build/4_cts_repairs.tsv
if {$slvt eq "slack"} {
    slvt_by_slack 20
} else {
    repair_timing -setup -setup_margin 20
}
repairs_log setup
repair_timing -hold -hold_margin $hold_margin_cts {*}$hold_options
repairs_log hold
detailed_placement
check_placement -verbose
check_clock_vt

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -from [get_ports scan_en] -path_delay min -scenes {shift_SS shift_FF} -digits 1
report_clock_skew
report_design_area

write_db  $build/4_cts.odb
write_def $build/4_cts.def
