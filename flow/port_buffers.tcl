# ============================================================================
# port_buffers.tcl : a buffer at every port that switches
# ============================================================================

# Ports that case analysis holds in every mode (scan_mode) and the clock
# ports have no port buffer, as at placement.
set held_ports {scan_mode}

proc port_buffer_skips {} {
    global held_ports
    set skips $held_ports
    foreach mode {func shift} {
        set_mode $mode
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend skips [get_full_name $source]
            }
        }
    }
    set_mode func
    return [lsort -unique $skips]
}

# A port's net must hold the port and one pin of a buffer or inverter and
# nothing else.
proc unbuffered_ports {skips} {
    set faults {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getName] in $skips || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
            set master [[[lindex $iterms 0] getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                continue
            }
        }
        lappend faults $bterm
    }
    return $faults
}

# The new buffer stands at the port's pin, and legalization moves it to a
# row nearby.
proc buffer_ports_again {skips cell} {
    set count 0
    foreach bterm [unbuffered_ports $skips] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        regsub -all {[][]} $name _ label
        set pins [llength [$net getITerms]]
        set box  [$bterm getBBox]
        set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
        set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
            -buffer_name port_buffer_$label -net_name port_net_$label
        puts "ports: $name given a port buffer ahead of $pins pins"
        incr count
    }
    puts "ports: $count port buffers put back"
}
