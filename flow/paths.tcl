# ============================================================================
# paths.tcl : failing setup endpoints of a stage, by path class
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(FLOW_PATHS_STAGE)
set out   $build/$stage.paths.tsv

read_views SS
read_db $build/$stage.odb
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
if {[string match 5_* $stage] || [string match 6_* $stage]} {
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------
# One path an endpoint, with its depth and the share of wire in its delay.
set file [open $out w]
puts $file "slack\tstart\tend\tdepth\tcell_ps\twire_ps"
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
    set cell 0.0
    set wire 0.0
    set depth 0
    set last ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$last ne ""} {
            set delay [expr {$arrival - $last}]
            if {[get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $delay}]
            } else {
                set cell [expr {$cell + $delay}]
                incr depth
            }
        }
        set last $arrival
    }
    puts $file [format "%.1f\t%s\t%s\t%d\t%.1f\t%.1f" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        $depth $cell $wire]
}
close $file
puts "paths: $failing failing endpoints in $out"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
