# ============================================================================
# recover_check.tcl : hold recovery margins, with buffers put back
# ============================================================================
# Runs in a session of its own after the edit, and again after each round
# that puts buffers back, so that every reading comes from one extraction of
# the routed database.

set start_db $::env(FLOW_BUILD)/6_2_recover.odb
source [file join [file dirname [info script]] recover_timing.tcl]

set round      $::env(FLOW_CHECK_ROUND)
set last_round 4
file delete $build/6_recover_again

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

extract $build/6_2_recover_after.spef

# ----------------------------------------------------------------------------
# Buffers put back
# ----------------------------------------------------------------------------
# An endpoint below its margin gets a hold buffer in front of it, and the
# stage runs this check again on the new routing.
set misses [hold_misses $put_back_margin]
if {[dict size $misses] > 0 && $round < $last_round} {
    puts "recover: round $round, [dict size $misses] endpoints below the hold margin"
    remove_fillers
    global_route -start_incremental
    dict for {pin slack} $misses {
        set box [[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getBBox]
        put_back BUFx2_ASAP7_75t_L [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] [list $pin]
    }
    legalize_changed
    route_changed [expr {$round + 1}]
    filler_placement $fill_cells
    global_connect

    set out [open $build/6_recover_cells.tsv a]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
            puts $out "put_back\t[$inst getName]\t[[$inst getMaster] getName]"
        }
    }
    close $out
    write_db $build/6_2_recover.odb
    close [open $build/6_recover_again w]
    exit 0
}

# ----------------------------------------------------------------------------
# Final figures
# ----------------------------------------------------------------------------
check_placement -verbose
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
set missed [dict create]
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set slack [worst_slack $scene min]
        if {$slack < $check_hold_margin} {
            dict set missed hold_${mode}_$corner "hold $mode $corner $slack below $check_hold_margin"
        }
        set slack [worst_slack $scene max]
        if {$slack < $setup_margin} {
            dict set missed setup_${mode}_$corner "setup $mode $corner $slack below $setup_margin"
        }
    }
}
set electrical [llength [regexp -all -inline {\(VIOLATED\)} [exec cat {*}[glob $build/6_recover_electrical_*.rpt]]]]
if {$electrical > 0} {
    dict set missed electrical "$electrical slew, capacitance or fanout violations"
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
dict for {item text} $missed {
    if {$item in $pending} {
        puts "recover: margin missed, listed as pending: $text"
    } else {
        puts "recover: margin missed: $text"
        incr unlisted
    }
}
if {[dict size $missed] == 0} {
    puts "recover: every margin met"
}

if {$unlisted > 0} {
    write_db $build/6_recover_missed.odb
    puts "recover: $unlisted missed margins are not listed in tb/pending"
    exit 1
}

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v
