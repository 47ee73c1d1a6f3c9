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

foreach name $hold_buffers {
    if {$limit >= 0 && $tried >= $limit} break
    if {[dict exists $slew_load $name]} continue
    if {[llength [get_cells -quiet $name]] == 0} continue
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
        if {[dict exists $sram_cone $name]} {
            incr removed_sram
        }
    } else {
        incr kept_timing
    }
}
puts "recover: [llength $removed] hold buffers removed of $tried tried, $removed_sram of them on SRAM input paths;\
      kept $kept_timing for timing or limits, $kept_port at ports; $put_back put back"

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
