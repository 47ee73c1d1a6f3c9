# ============================================================================
# hold_table.tcl : hold slack spread and repair cells of a database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] rules.tcl]

set mode func
if {[info exists ::env(FLOW_HOLD_MODE)]} {
    set mode $::env(FLOW_HOLD_MODE)
}
set corners {SS TT FF}
if {[info exists ::env(FLOW_HOLD_CORNERS)]} {
    set corners $::env(FLOW_HOLD_CORNERS)
}
set out $build/hold_table_$mode.rpt
if {[info exists ::env(FLOW_HOLD_OUT)]} {
    set out $::env(FLOW_HOLD_OUT)
}
set sdc [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]
# A speed grade gives its own copy, with the grade's SDC in front.
if {[info exists ::env(FLOW_HOLD_SDC_DIR)]} {
    set sdc [file normalize [file join $::env(FLOW_HOLD_SDC_DIR) $mode.sdc]]
}
if {![file exists $sdc]} {
    error "hold table: no constraints for mode $mode ($sdc)"
}

# Repair lists of release 1.0's CTS, global route and post-route stages, as
# stage and file pairs. A later ECO's list can be added to the pairs.
set repair_dir $build
if {[info exists ::env(FLOW_REPAIR_DIR)]} {
    set repair_dir $::env(FLOW_REPAIR_DIR)
}
set repair_lists [list cts $repair_dir/4_cts_repairs.tsv route $repair_dir/5_1_repairs.tsv \
                      eco $repair_dir/6_eco_repairs.tsv]
if {[info exists ::env(FLOW_REPAIR_LISTS)]} {
    set repair_lists $::env(FLOW_REPAIR_LISTS)
}

# ----------------------------------------------------------------------------
# Database and timing
# ----------------------------------------------------------------------------
read_views $corners
read_db $build/6_final.odb
set ::clock_tree_built 1

# The wires are read ahead of the constraints, as sign-off reads them,
# because the constraints take port delays from the mean clock arrival.
set spef $build/6_final.spef
if {[llength $corners] == 1} {
    read_spef $spef
} else {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
read_sdc $sdc
set_propagated_clock [all_clocks]

set started [clock seconds]
set report [open $out w]
puts $report "hold table: mode $mode, corners $corners"
puts $report "database $build/6_final.odb"
puts $report "parasitics $spef"
puts $report "constraints $sdc"

# ----------------------------------------------------------------------------
# Hold slack by endpoint
# ----------------------------------------------------------------------------
set macros [get_cells -hier -filter "ref_name == fakeram_256x64"]
set sram_pins [dict create]
foreach pin [get_pins -of_objects $macros -filter "direction == input && name != clk"] {
    dict set sram_pins [get_full_name $pin] 1
}

# One path an endpoint and path group; the worst over the groups is kept.
proc endpoint_slacks {corner} {
    global corners
    set args [list -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
    if {[llength $corners] > 1} {
        lappend args -corner $corner
    }
    set slacks [dict create]
    foreach path [find_timing_paths {*}$args] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    if {[dict size $slacks] == 0} {
        error "hold table: no hold endpoint timed at $corner"
    }
    return $slacks
}

set bins {0 5 10 15 20 30 50}
proc bin_label {index} {
    global bins
    if {$index == 0} {
        return "<[lindex $bins 0]"
    }
    if {$index == [llength $bins]} {
        return ">=[lindex $bins end]"
    }
    return "[lindex $bins [expr {$index - 1}]]-[lindex $bins $index]"
}

proc bin_of {slack} {
    global bins
    set index 0
    foreach edge $bins {
        if {$slack < $edge} {
            return $index
        }
        incr index
    }
    return $index
}

set header [format "  %-6s %-12s %8s %9s" corner endpoints count worst]
for {set index 0} {$index <= [llength $bins]} {incr index} {
    append header [format " %7s" [bin_label $index]]
}
puts $report ""
puts $report "Hold slack (ps) by endpoint, one row a corner and endpoint class"
puts $report $header

foreach corner $corners {
    set slacks [endpoint_slacks $corner]
    foreach class {all registers sram ports} {
        set counts [lrepeat [expr {[llength $bins] + 1}] 0]
        set worst ""
        set total 0
        dict for {name slack} $slacks {
            set sram [dict exists $sram_pins $name]
            set port [expr {[string first / $name] < 0}]
            if {($class eq "sram" && !$sram) || ($class eq "ports" && !$port)
                || ($class eq "registers" && ($sram || $port))} {
                continue
            }
            set index [bin_of $slack]
            lset counts $index [expr {[lindex $counts $index] + 1}]
            incr total
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        set line [format "  %-6s %-12s %8d %9s" $corner $class $total \
                      [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
        foreach count $counts {
            append line [format " %7d" $count]
        }
        puts $report $line
    }
}
puts $report "  (registers: every endpoint that is not a port or an SRAM pin, clock gate enables included)"

# ----------------------------------------------------------------------------
# Repair cells
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
proc master_area {master} {
    global unit
    return [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
}

# A cell counts once in each of its groups: a hold buffer that a later step
# resized is still a hold buffer, at its present size.
set groups {hold_buffers hold_resized slew_load_added slew_load_resized}
puts $report ""
puts $report "Repair cells present in the database (area in um2 at their present size)"
puts $report [format "  %-9s %-20s %7s %10s %10s %8s %s" stage group cells area before gone list]
set totals [dict create]
foreach group $groups {
    dict set totals $group [dict create cells 0 area 0.0 before 0.0]
}
foreach {stage file} $repair_lists {
    if {![file exists $file]} {
        error "hold table: no repair list for stage $stage ($file)"
    }
    set found [dict create]
    set before [dict create]
    set gone [dict create]
    set lines [split [string trimright [exec cat $file] \n] \n]
    if {[lindex $lines 0] ne "step\tchange\tinstance\tbefore\tafter"} {
        error "hold table: $file has no repair list header"
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            error "hold table: unparsed line in $file: $line"
        }
        lassign $fields step change name was
        set group ""
        if {$step in {hold hold_again} && $change eq "added"} {
            set group hold_buffers
        } elseif {$step in {hold hold_again} && $change eq "resized"} {
            set group hold_resized
        } elseif {$step eq "slew_load" && $change in {added resized}} {
            set group slew_load_$change
        }
        if {$group eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            dict set gone $group $name 1
            continue
        }
        dict set found $group $name [master_area [$inst getMaster]]
        if {$change eq "resized" && ![dict exists $before $group $name]} {
            dict set before $group $name [master_area [[ord::get_db] findMaster $was]]
        }
    }
    foreach group $groups {
        set cells [expr {[dict exists $found $group] ? [dict get $found $group] : {}}]
        set area 0.0
        foreach value [dict values $cells] {
            set area [expr {$area + $value}]
        }
        set listed_area 0.0
        if {[dict exists $before $group]} {
            foreach value [dict values [dict get $before $group]] {
                set listed_area [expr {$listed_area + $value}]
            }
        }
        set missing [expr {[dict exists $gone $group] ? [dict size [dict get $gone $group]] : 0}]
        puts $report [format "  %-9s %-20s %7d %10.2f %10.2f %8d %s" $stage $group [dict size $cells] $area \
                          $listed_area $missing [file tail $file]]
        dict set totals $group cells [expr {[dict get $totals $group cells] + [dict size $cells]}]
        dict set totals $group area [expr {[dict get $totals $group area] + $area}]
        dict set totals $group before [expr {[dict get $totals $group before] + $listed_area}]
    }
}
foreach group $groups {
    puts $report [format "  %-9s %-20s %7d %10.2f %10.2f" all $group [dict get $totals $group cells] \
                      [dict get $totals $group area] [dict get $totals $group before]]
}
puts $report [format "  standard cells without fill and tap: %d cells, %.2f um2" $cell_count $cell_area]
puts $report "  (before: area of the resized cells at the size the step found; gone: listed, absent from this database)"
puts $report ""
puts $report "hold table took [expr {[clock seconds] - $started}] s after the database was loaded"
close $report
puts [exec cat $out]
