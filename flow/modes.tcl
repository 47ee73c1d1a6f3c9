# ============================================================================
# modes.tcl : setup and hold of one mode on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode    $::env(FLOW_MODE)
set corners {SS TT FF}

read_views $corners
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $build/6_1_eco_after.spef
}

# ----------------------------------------------------------------------------
# Worst slack and failing endpoints by corner
# ----------------------------------------------------------------------------
set out [open $build/6_mode_$mode.rpt w]
puts $out "mode\tcorner\tcheck\tworst_ps\ttns_ps\tfailing"
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set worst ""
        set tns 0.0
        set failing 0
        foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
            set slack [get_property $path slack]
            set tns [expr {$tns + $slack}]
            incr failing
        }
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
        set worst [get_property $path slack]
        puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%d" $mode $corner $check $worst $tns $failing]
    }
}
close $out
puts [exec cat $build/6_mode_$mode.rpt]
report_checks -corner SS -path_delay max -digits 1
report_checks -corner FF -path_delay min -digits 1
