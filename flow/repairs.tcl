# ============================================================================
# repairs.tcl : list the cells each repair step adds or resizes
# ============================================================================

# A later stage tells hold repair cells from slew and load repair cells by
# these lists, since the database keeps no record of which step made a cell.
proc masters_now {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc repairs_start {file} {
    global repairs_last repairs_file
    set repairs_file $file
    set out [open $repairs_file w]
    puts $out "step\tchange\tinstance\tbefore\tafter"
    close $out
    set repairs_last [masters_now]
}

proc repairs_log {step} {
    global repairs_last repairs_file
    set now [masters_now]
    set out [open $repairs_file a]
    dict for {name master} $now {
        if {![dict exists $repairs_last $name]} {
            puts $out "$step\tadded\t$name\t-\t$master"
        } elseif {[dict get $repairs_last $name] ne $master} {
            puts $out "$step\tresized\t$name\t[dict get $repairs_last $name]\t$master"
        }
    }
    dict for {name master} $repairs_last {
        if {![dict exists $now $name]} {
            puts $out "$step\tremoved\t$name\t$master\t-"
        }
    }
    close $out
    set repairs_last $now
}
