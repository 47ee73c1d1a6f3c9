# ============================================================================
# recover_timing.tcl : views, modes and reports of the hold recovery
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] rules.tcl]

set modes   {func shift capture}
set corners {SS TT FF}
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}
read_db $start_db
source $platform/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $signal_layers
route_trunks_high
if {[info exists ::env(FLOW_PRE_ROUTE_HOOK)]} {
    source $::env(FLOW_PRE_ROUTE_HOOK)
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# The specification's ECO margins (Meknes-LCE specification, section 9), on
# the flow's extraction, with the SRAM inputs' extra hold margin by corner.
# A scratch run may tighten the final check or the put-back rounds alone, to
# see each act.
set setup_margin 10
set hold_margin  5
set limit_share  0.8
set hold_uncertainty 8
set sram_hold_extra  {SS 31 TT 8 FF 20}
set check_hold_margin $hold_margin
if {[info exists ::env(FLOW_CHECK_HOLD_MARGIN)]} {
    set check_hold_margin $::env(FLOW_CHECK_HOLD_MARGIN)
}
set put_back_margin $hold_margin
if {[info exists ::env(FLOW_PUT_BACK_MARGIN)]} {
    set put_back_margin $::env(FLOW_PUT_BACK_MARGIN)
}

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------
# Each corner gets its own copy of a mode's constraints. The SRAM clock pins
# carry that corner's extra SRAM margin as a hold uncertainty of their own,
# so that one hold margin holds at every endpoint.
set ::clock_tree_built 1
foreach mode $modes {
    foreach corner $corners {
        read_sdc -mode ${mode}_$corner $constraints/$mode.sdc
    }
}
set macros     [get_cells -hier -filter "ref_name == fakeram_256x64"]
set sram_clock [get_pins -of_objects $macros -filter "name == clk"]
set sram_data  [get_pins -of_objects $macros -filter "direction == input && name != clk"]

# A SPEF read again under the same name does not reach the scenes defined
# before it, so every extraction is read under a name of its own and the
# scenes are defined again on it.
set extraction 0
proc extract {spef} {
    global platform modes corners extraction
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    incr extraction
    read_spef -name flow_$extraction $spef
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [corner_libs $corner] -spef flow_$extraction
        }
    }
    set_mode func_SS
}

foreach mode $modes {
    foreach corner $corners {
        set_mode ${mode}_$corner
        set_propagated_clock [all_clocks]
        set_clock_uncertainty -hold [expr {$hold_uncertainty + [dict get $sram_hold_extra $corner]}] $sram_clock
    }
}
set_mode func_SS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc worst_slack {scene delay {pins {}}} {
    set args [list -scenes $scene -path_delay $delay -group_path_count 1]
    if {[llength $pins] > 0} {
        lappend args -to $pins
    }
    set worst ""
    foreach path [find_timing_paths {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The hold column is taken over every endpoint with the SRAM inputs less
# their extra margin; the SRAM column gives their own slack.
proc recover_report {label} {
    global build modes corners sram_data sram_hold_extra
    set file $build/6_recover_$label.rpt
    set out [open $file w]
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            set sram [expr {[worst_slack $scene min $sram_data] + [dict get $sram_hold_extra $corner]}]
            puts $out [format "%-8s %-3s setup %8.1f  hold %6.1f  SRAM hold %6.1f" $mode $corner \
                           [worst_slack $scene max] [worst_slack $scene min] $sram]
        }
    }
    close $out
    report_check_types -max_slew -max_capacitance -violators >> $file
    puts "recover $label:"
    puts [exec cat $file]
}

# Hold misses by endpoint, over every mode and corner
proc hold_misses {margin} {
    global modes corners
    set misses [dict create]
    foreach mode $modes {
        foreach corner $corners {
            foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay min \
                              -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
                set pin [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
                    dict set misses $pin $slack
                }
            }
        }
    }
    return $misses
}


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Puts a removed buffer back in front of the same loads, at its old place.
set put_back 0
proc put_back {master location loads} {
    global put_back
    insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location $location \
        -buffer_name hold_back -net_name hold_back_net
    incr put_back
}

proc legalize_changed {} {
    global before
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    apply_padding
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Nets of new, resized or moved cells lose their wires; nets that a removal
# joined lost them already.
proc route_changed {label} {
    global before build
    set block [ord::get_db_block]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "recover: [dict size $touched] nets of changed cells to route again"
    global_route -end_incremental -congestion_report_file $build/6_2_recover_congestion_$label.rpt
    detailed_route -output_drc $build/6_2_recover_drc_$label.rpt -verbose 1
}

