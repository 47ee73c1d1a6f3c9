# ============================================================================
# recover.tcl : hold buffer recovery on the routed database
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
read_db $::env(FLOW_ECO_START)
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
# the flow's extraction. A scratch run may tighten the final check or the
# put-back rounds alone, to see each act.
set setup_margin 10
set hold_margin  5
set limit_share  0.8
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
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $constraints/$mode.sdc
}

proc extract {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -name flow $spef
}

extract $build/6_2_recover_before.spef
foreach mode $modes {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner] -spef flow
    }
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc worst_slack {scene delay} {
    set worst ""
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc recover_report {label} {
    global build modes corners
    set file $build/6_recover_$label.rpt
    set out [open $file w]
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            puts $out [format "%-8s %-3s setup %8.1f  hold %6.1f" $mode $corner \
                           [worst_slack $scene max] [worst_slack $scene min]]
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

recover_report before

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# The release's repair steps listed what they added and resized. Hold buffers
# are removed and hold-resized cells sized back; cells that the slew and load
# repair placed or sized are kept, since sizing them back can break a limit.
set hold_buffers {}
set resized_from [dict create]
set slew_load [dict create]
foreach file $::env(FLOW_REPAIR_LISTS) {
    set in [open $file]
    gets $in
    while {[gets $in line] >= 0} {
        lassign [split $line \t] step change name before after
        if {$step eq "slew_load"} {
            dict set slew_load $name 1
        } elseif {$step in {hold hold_again} && $change eq "added"} {
            lappend hold_buffers $name
        } elseif {$step in {hold hold_again} && $change eq "resized" && ![dict exists $resized_from $name]} {
            dict set resized_from $name $before
        }
    }
    close $in
}

# The SRAM inputs keep their paths as they are: sign-off reads hold there
# below the flow's extraction, and the cause was not found.
set sram_cone [dict create]
set queue {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend queue $inst
    }
}
while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set from [$driver getInst]
            set name [$from getName]
            if {[dict exists $sram_cone $name] || [[$from getMaster] isSequential] || [[$from getMaster] isBlock]} continue
            dict set sram_cone $name 1
            lappend queue $from
        }
    }
}
puts "recover: [dict size $sram_cone] cells on SRAM input paths"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Checks of one candidate
# ----------------------------------------------------------------------------
# Every candidate is judged on the timing read after the removals before
# it: hold at its loads over every mode and corner, setup at its driver, and
# slew and capacitance within a share of their limits on the nets it
# touches.
proc slack_of {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e30
    }
    return $slack
}

proc limits_kept {nets} {
    global limit_share build
    foreach net $nets {
        report_check_types -max_slew -max_capacitance -net [get_nets $net] -verbose > $build/6_recover_limits.tmp
        set report [exec cat $build/6_recover_limits.tmp]
        set found 0
        foreach kind {slew capacitance} {
            foreach {match limit value} [regexp -all -inline "max $kind\\s+(\\S+)\\s+$kind\\s+(\\S+)" $report] {
                incr found
                if {$value > $limit_share * $limit} {
                    return 0
                }
            }
        }
        if {$found < 2} {
            return 0
        }
    }
    return 1
}

proc candidate_kept {driver loads setup_before nets} {
    global hold_margin setup_margin
    foreach pin $loads {
        if {[slack_of $pin min] < $hold_margin} {
            return 0
        }
    }
    if {$driver ne ""} {
        set setup [slack_of $driver max]
        if {$setup < $setup_margin && $setup < $setup_before} {
            return 0
        }
    }
    return [limits_kept $nets]
}

# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

set limit -1
if {[info exists ::env(FLOW_RECOVER_LIMIT)]} {
    set limit $::env(FLOW_RECOVER_LIMIT)
}
set tried 0
set removed {}
set kept_sram 0
set kept_timing 0
set kept_port 0
set put_back 0

# A removal takes the buffer's stage delay off the hold slack at its loads.
# That delay is read on the worst early path through them, and the buffer is
# removed only where the slack left is a guard above the margin. On 600
# removals in release 1.1's database the slack read after a removal was never
# more than 0.9 ps below this prediction (run 029).
set removal_guard 1.0

proc loads_of {name} {
    set out_net [get_nets -of_objects [get_pins $name/Y]]
    set loads {}
    foreach pin [get_pins -quiet -of_objects $out_net -filter "direction == input"] {
        lappend loads [get_full_name $pin]
    }
    return $loads
}

# Puts a removed buffer back in front of the same loads, at its old place.
proc put_back {master location loads} {
    global put_back
    insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location $location \
        -buffer_name hold_back -net_name hold_back_net
    incr put_back
}

# Stage delay of a buffer on the worst early path through its loads, and the
# slack of that path
proc stage_delay {name loads} {
    set worst 1e30
    set worst_path ""
    set worst_load ""
    foreach load $loads {
        foreach path [find_timing_paths -through [get_pins $load] -path_delay min] {
            set slack [get_property $path slack]
            if {$slack < $worst} {
                set worst $slack
                set worst_path $path
                set worst_load $load
            }
        }
    }
    if {$worst_path eq ""} {
        return ""
    }
    set arrival_in ""
    set arrival_out ""
    foreach point [get_property $worst_path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} {
            set arrival_in [get_property $point arrival]
        } elseif {$pin eq $worst_load} {
            set arrival_out [get_property $point arrival]
        }
    }
    if {$arrival_in eq "" || $arrival_out eq ""} {
        return ""
    }
    return [list $worst [expr {$arrival_out - $arrival_in}]]
}

proc try_removal {name} {
    set inst [get_cells $name]
    set in_net [get_nets -of_objects [get_pins $name/A]]
    set driver_name [get_full_name [get_pins -of_objects $in_net -filter "direction == output"]]
    set loads [loads_of $name]
    set master [get_property $inst ref_name]
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set setup_before [slack_of [get_pins $driver_name] max]

    remove_buffers $inst
    set driver [get_pins $driver_name]
    set net [get_full_name [get_nets -of_objects $driver]]
    if {[candidate_kept $driver [get_pins $loads] $setup_before [list $net]]} {
        return 1
    }
    put_back $master $location $loads
    return 0
}

foreach name $hold_buffers {
    if {$limit >= 0 && $tried >= $limit} break
    if {[dict exists $slew_load $name]} continue
    if {[llength [get_cells -quiet $name]] == 0} continue
    if {[dict exists $sram_cone $name]} {
        incr kept_sram
        continue
    }
    set in_net  [get_nets -of_objects [get_pins $name/A]]
    set out_net [get_nets -of_objects [get_pins $name/Y]]
    set drivers [get_pins -quiet -of_objects $in_net -filter "direction == output"]
    if {[llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $in_net]] > 0
        || [llength [get_ports -quiet -of_objects $out_net]] > 0} {
        incr kept_port
        continue
    }
    set loads [loads_of $name]
    set stage [stage_delay $name $loads]
    if {$stage eq ""} {
        incr kept_timing
        continue
    }
    lassign $stage hold delay
    if {$hold - $delay < $hold_margin + $removal_guard} {
        incr kept_timing
        continue
    }
    incr tried
    if {[try_removal $name]} {
        lappend removed $name
    } else {
        incr kept_timing
    }
}
puts "recover: [llength $removed] hold buffers removed of $tried tried;\
      kept $kept_timing for timing or limits, $kept_sram on SRAM input paths, $kept_port at ports;\
      $put_back put back"

# ----------------------------------------------------------------------------
# Sizing back
# ----------------------------------------------------------------------------
# Hold repair also sized cells down to slow a path; only the hold buffers
# that it sized up are taken back. Port buffers and the buffers of other
# repair steps that it resized keep their size.
proc cell_area {master} {
    set cell [[ord::get_db] findMaster $master]
    return [expr {[$cell getWidth] * [$cell getHeight]}]
}

set sized_back {}
set kept_size 0
dict for {name master} $resized_from {
    if {$limit >= 0 && [llength $sized_back] + $kept_size >= $limit} break
    if {[dict exists $slew_load $name] || [dict exists $sram_cone $name] || ![string match hold* $name]} continue
    set inst [get_cells -quiet $name]
    if {[llength $inst] == 0 || [get_property $inst ref_name] eq $master} continue
    if {[cell_area [get_property $inst ref_name]] <= [cell_area $master]} continue
    set inputs  [get_pins -of_objects $inst -filter "direction == input"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set nets {}
    set drivers {}
    foreach pin [concat $inputs $outputs] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} continue
        lappend nets [get_full_name $net]
    }
    set loads {}
    foreach pin $outputs {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            lappend loads $load
        }
    }
    set worst_setup 1e30
    foreach pin $inputs {
        set worst_setup [expr {min($worst_setup, [slack_of $pin max])}]
    }
    set sized [get_property $inst ref_name]
    replace_cell $inst $master
    set kept 1
    foreach pin $inputs {
        set setup [slack_of $pin max]
        if {$setup < $setup_margin && $setup < $worst_setup} {
            set kept 0
        }
    }
    if {$kept && [candidate_kept "" $loads 0 $nets]} {
        lappend sized_back $name
    } else {
        replace_cell $inst $sized
        incr kept_size
    }
}
puts "recover: [llength $sized_back] cells sized back; kept $kept_size for timing or limits"

# ----------------------------------------------------------------------------
# Placement and routing of the changed cells
# ----------------------------------------------------------------------------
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

legalize_changed
route_changed 1

# ----------------------------------------------------------------------------
# Final check, with buffers put back where an endpoint misses
# ----------------------------------------------------------------------------
# The joined nets were only estimated during the edit, so every mode and
# corner is timed again on a new extraction. An endpoint below its margin
# gets a hold buffer back in front of it, and the changed nets are routed
# again, for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
    extract $build/6_2_recover_after.spef
    set misses [hold_misses $put_back_margin]
    if {[dict size $misses] == 0} break
    puts "recover: round $round, [dict size $misses] endpoints below the hold margin"
    remove_fillers
    global_route -start_incremental
    dict for {pin slack} $misses {
        set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getBBox]
        put_back BUFx2_ASAP7_75t_L [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] [list $pin]
    }
    legalize_changed
    route_changed [expr {$round + 1}]
}
puts "recover: $put_back hold buffers put back"

filler_placement $fill_cells
global_connect
check_placement -verbose

extract $build/6_2_recover_after.spef
recover_report after
foreach corner $corners {
    report_check_types -max_slew -max_capacitance -max_fanout -scenes [list func_$corner shift_$corner capture_$corner] \
        > $build/6_recover_electrical_$corner.rpt
}

# ----------------------------------------------------------------------------
# Margin check
# ----------------------------------------------------------------------------
# A missed margin stops the stage unless the project's pending list holds
# it under repair:ITEM, with its figure and cause.
set misses [dict create]
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set slack [worst_slack $scene min]
        if {$slack < $check_hold_margin} {
            dict set misses hold_${mode}_$corner "hold $mode $corner $slack below $check_hold_margin"
        }
        set slack [worst_slack $scene max]
        if {$slack < $setup_margin} {
            dict set misses setup_${mode}_$corner "setup $mode $corner $slack below $setup_margin"
        }
    }
}
set electrical [llength [regexp -all -inline {\(VIOLATED\)} [exec cat {*}[glob $build/6_recover_electrical_*.rpt]]]]
if {$electrical > 0} {
    dict set misses electrical "$electrical slew, capacitance or fanout violations"
}

set pending {}
set pending_file [file join [file dirname [info script]] .. tb pending]
if {[file exists $pending_file]} {
    foreach line [split [exec cat $pending_file] "\n"] {
        if {[regexp {^repair:(\S+)\s+\S} $line -> item]} {
            lappend pending $item
        }
    }
}
set unlisted 0
dict for {item text} $misses {
    if {$item in $pending} {
        puts "recover: margin missed, listed as pending: $text"
    } else {
        puts "recover: margin missed: $text"
        incr unlisted
    }
}
if {[dict size $misses] == 0} {
    puts "recover: every margin met"
}

set out [open $build/6_recover_cells.tsv w]
puts $out "change\tinstance\tmaster"
foreach name $removed {
    puts $out "removed\t$name\t[lindex [dict get $before $name] 0]"
}
foreach name $sized_back {
    puts $out "sized_back\t$name\t[dict get $resized_from $name]"
}
close $out

if {$unlisted > 0} {
    write_db $build/6_recover_missed.odb
    puts "recover: $unlisted missed margins are not listed in tb/pending"
    exit 1
}

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v
