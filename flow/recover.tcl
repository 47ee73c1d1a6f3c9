# ============================================================================
# recover.tcl : hold buffer recovery on the routed database
# ============================================================================

set start_db $::env(FLOW_ECO_START)
source [file join [file dirname [info script]] recover_timing.tcl]

extract $build/6_2_recover_before.spef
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

# Cells on SRAM input paths, counted for the report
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
set removed_sram 0
set kept_timing 0
set kept_port 0
set put_back 0

# A removal takes the buffer's stage delay off the hold slack at its loads.
# That delay is read on the worst early path through them, and the buffer is
# removed only where the slack left is a guard above the margin. On 600
# removals in release 1.1's database the slack read after a removal was never
# more than 0.9 ps below this prediction (run 029). That reading keeps the
# joined net's parasitics from before the edit, so the check after routing
# still finds a few endpoints below the margin and puts their buffers back.
set removal_guard 1.0

proc loads_of {name} {
    set out_net [get_nets -of_objects [get_pins $name/Y]]
    set loads {}
    foreach pin [get_pins -quiet -of_objects $out_net -filter "direction == input"] {
        lappend loads [get_full_name $pin]
    }
    return $loads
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

# The first check of a candidate: a hold buffer that the slew and load
# repair did not place, driven by one cell, with no port on its nets.
proc eligible {name} {
    global slew_load
    if {[dict exists $slew_load $name]} {
        return gone
    }
    if {[llength [get_cells -quiet $name]] == 0} {
        return gone
    }
    set in_net  [get_nets -of_objects [get_pins $name/A]]
    set out_net [get_nets -of_objects [get_pins $name/Y]]
    set drivers [get_pins -quiet -of_objects $in_net -filter "direction == output"]
    if {[llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $in_net]] > 0
        || [llength [get_ports -quiet -of_objects $out_net]] > 0} {
        return port
    }
    return ok
}

# Removes one eligible buffer where its stage delay leaves the guard above
# the margin and the checks after the removal pass.
proc try_candidate {name} {
    global hold_margin removal_guard tried removed removed_sram sram_cone kept_timing removed_area
    set loads [loads_of $name]
    set stage [stage_delay $name $loads]
    if {$stage eq ""} {
        incr kept_timing
        return 0
    }
    lassign $stage hold delay
    if {$hold - $delay < $hold_margin + $removal_guard} {
        incr kept_timing
        return 0
    }
    set master [get_property [get_cells $name] ref_name]
    incr tried
    if {[try_removal $name]} {
        lappend removed $name
        set removed_area [expr {$removed_area + [cell_area_um2 $master]}]
        if {[dict exists $sram_cone $name]} {
            incr removed_sram
        }
        return 1
    }
    incr kept_timing
    return 0
}

proc cell_area_um2 {master} {
    set cell [[ord::get_db] findMaster $master]
    return [expr {[ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
}

# Order of the candidates (make's RECOVER_ORDER):
# - list: the repair steps' order, every buffer that timing allows (runs 030
#   and 033);
# - runs: the fewest nets. A removed buffer deletes one net, and each run of
#   removed buffers that follow one another on a path changes one more, so
#   whole runs of adjacent hold buffers go first, the longest first (most
#   removals per changed net), where the least slack among their buffers
#   less the sum of their stage delays keeps the guard above the margin.
#   Single buffers follow, those that join or extend a removed run first and
#   the larger ones first, only until the removals and the recovered area
#   reach make's RECOVER_REMOVALS and RECOVER_AREA, the goals' figures.
set order list
if {[info exists ::env(FLOW_RECOVER_ORDER)]} {
    set order $::env(FLOW_RECOVER_ORDER)
}
if {$order ni {list runs}} {
    error "recover: unknown order $order"
}
set removed_area 0.0
set want_removals -1
set want_area -1
if {$order eq "runs"} {
    if {![info exists ::env(FLOW_RECOVER_REMOVALS)] || ![info exists ::env(FLOW_RECOVER_AREA)]} {
        error "recover: the runs order needs FLOW_RECOVER_REMOVALS and FLOW_RECOVER_AREA"
    }
    set want_removals $::env(FLOW_RECOVER_REMOVALS)
    set want_area $::env(FLOW_RECOVER_AREA)
}
puts "recover: order $order"

if {$order eq "list"} {
    foreach name $hold_buffers {
        if {$limit >= 0 && $tried >= $limit} break
        set state [eligible $name]
        if {$state eq "port"} {
            incr kept_port
        }
        if {$state ne "ok"} continue
        try_candidate $name
    }
} else {
    # Trees of eligible hold buffers: a buffer's parent is the hold buffer
    # that drives it.
    set is_hold [dict create]
    foreach name $hold_buffers {
        dict set is_hold $name 1
    }
    set members {}
    set parent [dict create]
    set children [dict create]
    foreach name $hold_buffers {
        set state [eligible $name]
        if {$state eq "port"} {
            incr kept_port
        }
        if {$state ne "ok"} continue
        lappend members $name
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"]
        set from [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $is_hold $from]} {
            dict set parent $name $from
            dict lappend children $from $name
        }
    }
    set eligible_set [dict create]
    foreach name $members {
        dict set eligible_set $name 1
    }
    set trees [dict create]
    foreach name $members {
        set root $name
        while {[dict exists $parent $root] && [dict exists $eligible_set [dict get $parent $root]]} {
            set root [dict get $parent $root]
        }
        dict lappend trees $root $name
    }

    # Stage delay and slack of every eligible buffer before any removal,
    # for the choice of runs
    set reading [dict create]
    foreach name $members {
        set stage [stage_delay $name [loads_of $name]]
        if {$stage ne ""} {
            dict set reading $name $stage
        }
    }

    # The longest connected set of each tree that the reading allows, the
    # most slack left first among sets of one size; trees of more than 12
    # buffers give no run.
    set runs {}
    dict for {root tree} $trees {
        set size [llength $tree]
        if {$size < 2 || $size > 12} continue
        set best {}
        set best_left -1e30
        for {set mask 1} {$mask < (1 << $size)} {incr mask} {
            set chosen {}
            for {set bit 0} {$bit < $size} {incr bit} {
                if {$mask & (1 << $bit)} {
                    lappend chosen [lindex $tree $bit]
                }
            }
            if {[llength $chosen] < 2 || [llength $chosen] < [llength $best]} continue
            set tops 0
            set least 1e30
            set total 0.0
            set timed 1
            foreach name $chosen {
                if {!([dict exists $parent $name] && [dict get $parent $name] in $chosen)} {
                    incr tops
                }
                if {![dict exists $reading $name]} {
                    set timed 0
                    break
                }
                lassign [dict get $reading $name] hold delay
                set least [expr {min($least, $hold)}]
                set total [expr {$total + $delay}]
            }
            if {!$timed || $tops != 1} continue
            set left [expr {$least - $total}]
            if {$left < $hold_margin + $removal_guard} continue
            if {[llength $chosen] > [llength $best] || $left > $best_left} {
                set best $chosen
                set best_left $left
            }
        }
        if {[llength $best] >= 2} {
            lappend runs [list [llength $best] $best_left $best]
        }
    }
    set runs [lsort -real -decreasing -index 1 $runs]
    set runs [lsort -integer -decreasing -index 0 $runs]
    puts "recover: [llength $runs] runs of two or more buffers chosen, holding\
          [tcl::mathop::+ 0 {*}[lmap run $runs {lindex $run 0}]] buffers"

    # Runs, each read again after the removals before it, top buffer first
    set runs_whole 0
    set runs_cut 0
    set done [dict create]
    foreach run $runs {
        set chosen [lindex $run 2]
        set least 1e30
        set total 0.0
        set timed 1
        foreach name $chosen {
            set stage [stage_delay $name [loads_of $name]]
            if {$stage eq ""} {
                set timed 0
                break
            }
            lassign $stage hold delay
            set least [expr {min($least, $hold)}]
            set total [expr {$total + $delay}]
        }
        if {!$timed || $least - $total < $hold_margin + $removal_guard} {
            incr runs_cut
            continue
        }
        set depth [dict create]
        foreach name $chosen {
            set level 0
            set up $name
            while {[dict exists $parent $up] && [dict get $parent $up] in $chosen} {
                set up [dict get $parent $up]
                incr level
            }
            lappend depth [list $level $name]
        }
        set whole 1
        foreach pair [lsort -integer -index 0 $depth] {
            set name [lindex $pair 1]
            dict set done $name 1
            set master [get_property [get_cells $name] ref_name]
            incr tried
            if {[try_removal $name]} {
                lappend removed $name
                set removed_area [expr {$removed_area + [cell_area_um2 $master]}]
                if {[dict exists $sram_cone $name]} {
                    incr removed_sram
                }
            } else {
                incr kept_timing
                set whole 0
                break
            }
        }
        if {$whole} {
            incr runs_whole
        } else {
            incr runs_cut
        }
    }
    puts "recover: [llength $removed] buffers removed in $runs_whole whole runs; $runs_cut runs cut or left"

    # Single buffers: nets that a removal costs, less one for each removed
    # neighbour that it joins; then the larger buffers first.
    set removed_set [dict create]
    foreach name $removed {
        dict set removed_set $name 1
    }
    set singles {}
    foreach name $members {
        if {[dict exists $done $name]} continue
        set cost 2
        if {[dict exists $parent $name] && [dict exists $removed_set [dict get $parent $name]]} {
            incr cost -1
        }
        if {[dict exists $children $name]} {
            foreach child [dict get $children $name] {
                if {[dict exists $removed_set $child]} {
                    incr cost -1
                }
            }
        }
        lappend singles [list $cost [cell_area_um2 [get_property [get_cells $name] ref_name]] $name]
    }
    set singles [lsort -real -decreasing -index 1 $singles]
    set singles [lsort -integer -increasing -index 0 $singles]
    set from_runs [llength $removed]
    foreach single $singles {
        if {[llength $removed] >= $want_removals && $removed_area >= $want_area} break
        try_candidate [lindex $single 2]
    }
    puts "recover: [expr {[llength $removed] - $from_runs}] single buffers removed;\
          [format %.1f $removed_area] um2 of hold buffers removed"
}
puts "recover: [llength $removed] hold buffers removed of $tried tried, $removed_sram of them on SRAM input paths;\
      kept $kept_timing for timing or limits, $kept_port at ports; $put_back put back"

# ----------------------------------------------------------------------------
# Sizing back
# ----------------------------------------------------------------------------
# Hold repair also sized cells down to slow a path; only the hold buffers
# that it sized up are taken back, in the runs order only while the area
# recovered is short of RECOVER_AREA. Port buffers and the buffers of other
# repair steps that it resized keep their size.
proc cell_area {master} {
    set cell [[ord::get_db] findMaster $master]
    return [expr {[$cell getWidth] * [$cell getHeight]}]
}

set sized_back {}
set kept_size 0
dict for {name master} $resized_from {
    if {$limit >= 0 && [llength $sized_back] + $kept_size >= $limit} break
    if {$want_area >= 0 && $removed_area >= $want_area} break
    if {[dict exists $slew_load $name] || ![string match hold* $name]} continue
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
        set removed_area [expr {$removed_area + [cell_area_um2 $sized] - [cell_area_um2 $master]}]
    } else {
        replace_cell $inst $sized
        incr kept_size
    }
}
puts "recover: [llength $sized_back] cells sized back; kept $kept_size for timing or limits"

# ----------------------------------------------------------------------------
# Placement and routing of the changed cells
# ----------------------------------------------------------------------------
legalize_changed
route_changed 1
filler_placement $fill_cells
global_connect

set out [open $build/6_recover_cells.tsv w]
puts $out "change\tinstance\tmaster"
foreach name $removed {
    puts $out "removed\t$name\t[lindex [dict get $before $name] 0]"
}
foreach name $sized_back {
    puts $out "sized_back\t$name\t[dict get $resized_from $name]"
}
close $out

write_db $build/6_2_recover.odb
