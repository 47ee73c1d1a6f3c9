# ============================================================================
# eco.tcl : post-route timing repair on extracted wires
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] rules.tcl]

read_views {SS TT FF}
set start $build/5_route.odb
if {[info exists ::env(FLOW_ECO_START)]} {
    set start $::env(FLOW_ECO_START)
}
read_db $start
set ::clock_tree_built 1
read_modes {SS TT FF}
propagate_clocks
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
# The specification's ECO margins (Meknes-LCE specification, section 9).
# The SRAM's hold time comes from a typical-only view, and sign-off reads
# hold at its inputs several picoseconds below this extraction, so its
# clock pins get the extra margin of the fast corner as a hold uncertainty
# of their own, in this session only. The other corners' figures are
# checked after the repair.
set setup_margin      10
set hold_margin       5
set sram_hold_extra   {FF 20 SS 31 TT 8}
set hold_uncertainty  8

# Repair to the margin alone aims 2 ps past it, because routing the
# repaired nets again took up to 2.3 ps of hold at FF from endpoints that
# had just met it.
set hold_target $hold_margin
if {$hold_policy eq "margin"} {
    set hold_target [expr {$hold_margin + 2}]
}

set macros     [get_cells -hier -filter "ref_name == fakeram_256x64"]
set sram_clock [get_pins -of_objects $macros -filter "name == clk"]
set sram_data  [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + [dict get $sram_hold_extra FF]}] $sram_clock

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc worst_slack_at {corner delay {pins {}}} {
    set args [list -corner $corner -path_delay $delay -group_path_count 1]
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

# The extra SRAM uncertainty is taken off again for the reports, which give
# the slack that sign-off's constraints see.
proc eco_report {label} {
    global build sram_clock sram_data hold_uncertainty
    set_clock_uncertainty -hold $hold_uncertainty $sram_clock
    set file $build/6_eco_$label.rpt
    set out [open $file w]
    puts $out "worst setup SS [format %.1f [worst_slack_at SS max]]"
    foreach corner {SS TT FF} {
        puts $out "worst hold $corner [format %.1f [worst_slack_at $corner min]]"
        puts $out "worst SRAM input hold $corner [format %.1f [worst_slack_at $corner min $sram_data]]"
    }
    foreach corner {SS TT FF} {
        puts $out "worst shift hold $corner [format %.1f [worst_slack_at shift_$corner min]]"
    }
    close $out
    report_checks -corner SS -path_delay max -fields {slew cap} -digits 1 >> $file
    foreach corner {SS TT FF} {
        report_checks -corner $corner -path_delay min -fields {slew cap} -digits 1 >> $file
        report_checks -corner $corner -path_delay min -to $sram_data -fields {slew cap} -digits 1 >> $file
    }
    puts "eco $label:"
    puts [exec head -10 $file]
}

# Misses of the margins, keyed by item. The SRAM clock's extra uncertainty
# is taken off while they are measured and put back after.
proc margin_misses {} {
    global sram_clock sram_data hold_uncertainty setup_margin hold_margin sram_hold_extra
    set_clock_uncertainty -hold $hold_uncertainty $sram_clock
    set misses [dict create]
    set slack [worst_slack_at SS max]
    if {$slack < $setup_margin} {
        dict set misses setup_SS "setup SS $slack below $setup_margin"
    }
    foreach corner {SS TT FF} {
        set slack [worst_slack_at $corner min]
        if {$slack < $hold_margin} {
            dict set misses hold_$corner "hold $corner $slack below $hold_margin"
        }
        set wanted [expr {$hold_margin + [dict get $sram_hold_extra $corner]}]
        set slack [worst_slack_at $corner min $sram_data]
        if {$slack < $wanted} {
            dict set misses sram_hold_$corner "SRAM input hold $corner $slack below $wanted"
        }
        set slack [worst_slack_at shift_$corner min]
        if {$slack < $hold_margin} {
            dict set misses shift_hold_$corner "shift hold $corner $slack below $hold_margin"
        }
    }
    set_clock_uncertainty -hold [expr {$hold_uncertainty + [dict get $sram_hold_extra FF]}] $sram_clock
    return $misses
}

proc extract {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS TT FF} {
        read_spef -corner $corner $spef
        read_spef -corner shift_$corner $spef
    }
}

extract $build/6_1_eco_before.spef
eco_report before
set_clock_uncertainty -hold [expr {$hold_uncertainty + [dict get $sram_hold_extra FF]}] $sram_clock

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
source [file join [file dirname [info script]] repairs.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
set port_skips [port_buffer_skips]

# Routing the repaired nets again can take margin back, as one SRAM input
# net that lost a detour did in run 044 (9 ps of hold at FF), so a round
# that ends with a missed margin is followed by another, up to three.
for {set round 1} {$round <= 3} {incr round} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental

    # Each repair step's new and resized cells are listed, so that a later
    # stage can tell the hold repair's cells from the slew and load repair's.
    if {$round == 1} {
        repairs_start $build/6_eco_repairs.tsv
    }

    # A functional change enters here, so that its cells count as new and its
    # paths are repaired with the rest.
    if {$round == 1 && [info exists ::env(FLOW_ECO_EDIT)]} {
        source $::env(FLOW_ECO_EDIT)
    }

    # Timing repair after the clock tree can join logic to a port's net
    # beside its buffer (cache_evict_valid in run 052). Such a port gets a
    # buffer again, and the repairs below leave every port net alone.
    if {$round == 1} {
        buffer_ports_again $port_skips BUFx2_ASAP7_75t_L
        repairs_log port_buffers
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {[$bterm getName] ni $port_skips && [$net getSigType] ni {POWER GROUND}} {
                set_dont_touch [get_nets [$net getName]]
            }
        }
    }

    # Setup and hold are repaired only where a margin is missed, because the
    # hold repair also pads endpoints that already meet theirs.
    set misses [margin_misses]
    set repair_setup [dict exists $misses setup_SS]
    set repair_hold [expr {[llength [dict keys $misses *hold*]] > 0}]
    puts "eco round $round repairs: setup $repair_setup, hold $repair_hold"
    if {$repair_setup} {
        repair_timing -setup -setup_margin $setup_margin
        repairs_log setup
    }
    if {$repair_hold} {
        repair_timing -hold -hold_margin $hold_target {*}$hold_options
        repairs_log hold
    }

    # Hold buffers that drive long wires broke the slew limit at SS in sign-off
    # (run 020). The new wires are only estimated here, so slew and load are
    # mended with a margin, and hold is repaired again where that sped a path up.
    repair_design -slew_margin 20 -cap_margin 20
    repairs_log slew_load
    if {$repair_hold} {
        repair_timing -hold -hold_margin $hold_target {*}$hold_options
        repairs_log hold_again
    }

    # Only new and resized cells move when placement is legalized.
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

    # The locked pass left a locked hold buffer inside a neighbour's padding in
    # run 044, which the placement check refused. A second pass with every cell
    # free moves only what is still illegal, and the nets of what it moves are
    # routed again below.
    detailed_placement

    # Wires of every net on a new, resized or moved cell are routed again.
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr changed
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
    puts "eco round $round: $changed cells new or changed, [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file $build/6_1_eco_congestion.rpt

    # Detailed route
    detailed_route -output_drc $build/6_1_eco_drc.rpt -verbose 1

    # Filler
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    extract $build/6_1_eco_after.spef
    eco_report after
    report_check_types -max_slew -max_capacitance -violators > $build/6_eco_electrical.rpt

    # Misses after the round
    set misses [margin_misses]
    set electrical [llength [regexp -all -inline {\(VIOLATED\)} [exec cat $build/6_eco_electrical.rpt]]]
    if {$electrical > 0} {
        dict set misses electrical "$electrical slew or capacitance violations"
    }
    if {[dict size $misses] == 0} {
        break
    }
    puts "eco round $round: [dict size $misses] margins missed"
}

set faults [unbuffered_ports $port_skips]
if {[llength $faults] > 0} {
    dict set misses port_buffers "[llength $faults] ports without a buffer: [lmap bterm $faults {$bterm getName}]"
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net isDoNotTouch]} {
        unset_dont_touch [get_nets [$net getName]]
    }
}

# ----------------------------------------------------------------------------
# Margin check
# ----------------------------------------------------------------------------
# A missed margin stops the stage unless the project's pending list holds
# it under repair:ITEM, with its figure and cause.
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
        puts "eco: margin missed, listed as pending: $text"
    } else {
        puts "eco: margin missed: $text"
        incr unlisted
    }
}
if {[dict size $misses] == 0} {
    puts "eco: every margin met"
}

# A database that misses an unlisted margin is kept under another name, so
# that the next make does not take it for the final one.
if {$unlisted > 0} {
    write_db $build/6_eco_missed.odb
    puts "eco: $unlisted missed margins are not listed in tb/pending"
    exit 1
}

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v
