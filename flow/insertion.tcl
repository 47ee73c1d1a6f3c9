# ============================================================================
# insertion.tcl : clock insertion delay of the routed database, one corner
# ============================================================================
# One corner a session, as for the hand-off views. The arrival at a clock pin
# is taken midway between its early and late arrival, so that the 5% derates
# of the functional constraints cancel.

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(INSERTION_CORNER)
set report $::env(INSERTION_REPORT)
file mkdir [file dirname $report]

read_views $corner
read_db $build/6_final.odb
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Timing sees the extracted wires only once they are read back. The
# libraries are loaded before the extraction on purpose: without them the
# same database extracts to clock arrivals about 10 ps earlier than
# sign-off's own parasitics give (run 018).
set spef [file rootname $report].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Returns {register {cell ps ...} macro {cell ps ...}} for the rising-edge
# clock pins of a clock.
proc clock_pin_arrivals {clock_name} {
    set block [ord::get_db_block]
    set found [dict create register {} macro {}]
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            error "no arrival of $clock_name at [get_full_name $pin]"
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        set kind [expr {[[[$block findInst $cell] getMaster] isBlock] ? "macro" : "register"}]
        dict set found $kind $cell [expr {($early + $late) / 2.0}]
    }
    return $found
}

# Registers that take a port of the patterns or drive one.
proc port_registers {patterns} {
    set cells {}
    set inputs  [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs] > 0} {
        lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
    }
    if {[llength $outputs] > 0} {
        lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
    }
    set names {}
    foreach cell $cells {
        dict set names [get_full_name $cell] 1
    }
    return [dict keys $names]
}

proc summary {clock_name label arrivals} {
    global corner
    set values [dict values $arrivals]
    if {[llength $values] == 0} {
        error "no $clock_name clock pin in group '$label'"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%-6s %-9s %-15s %6d  %7.1f  %7.1f  %7.1f" $corner $clock_name $label [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Groups of each clock
# ----------------------------------------------------------------------------
set port_groups {
    core_clk {cache_* mc_*}
    ring_clk {ring_in_* ring_out_*}
}

set lines {}
lappend lines "# clock arrival at clock pins in ps, from the edge at the clock port, midway between early and late"
lappend lines "# [file tail $build]/6_final.odb, extracted with [file tail $platform]/rcx_patterns.rules, [file tail $::env(FLOW_SDC)]"
lappend lines [format "%-6s %-9s %-15s %6s  %7s  %7s  %7s" corner clock group pins min mean max]

foreach {clock_name patterns} $port_groups {
    set found [clock_pin_arrivals $clock_name]
    set registers [dict get $found register]
    set ports {}
    foreach cell [port_registers $patterns] {
        if {[dict exists $registers $cell]} {
            dict set ports $cell [dict get $registers $cell]
        }
    }

    lappend lines [summary $clock_name registers $registers]
    if {[dict size [dict get $found macro]] > 0} {
        lappend lines [summary $clock_name macros [dict get $found macro]]
    }
    lappend lines [summary $clock_name "port registers" $ports]
}

set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
