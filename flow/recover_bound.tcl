# ============================================================================
# recover_bound.tcl : hold slack and stage delay of every hold buffer
# ============================================================================
# Reads release 1.1's database with the recovery's views, modes and margins
# and writes, for each hold buffer, its nets, the worst early slack through
# its loads over every mode and corner, and its own stage delay on that
# path. eco/removal_bound.py turns the table into the most removals that
# timing and the nets goal allow together. Nothing is edited.

set start_db $::env(FLOW_ECO_START)
source [file join [file dirname [info script]] recover_timing.tcl]

extract $build/bound_before.spef

proc stage_of {name} {
    set out_net [get_nets -of_objects [get_pins $name/Y]]
    set worst 1e30
    set worst_path ""
    set worst_load ""
    foreach load [get_pins -quiet -of_objects $out_net -filter "direction == input"] {
        foreach path [find_timing_paths -through $load -path_delay min] {
            set slack [get_property $path slack]
            if {$slack < $worst} {
                set worst $slack
                set worst_path $path
                set worst_load [get_full_name $load]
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

set out [open $build/bound_buffers.tsv w]
puts $out "instance\tin_net\tout_net\tport\tslack_ps\tdelay_ps"
set count 0
set untimed 0
foreach inst [get_cells hold*] {
    set name [get_full_name $inst]
    if {![string match BUF* [get_property $inst ref_name]]} continue
    set in_net  [get_nets -of_objects [get_pins $name/A]]
    set out_net [get_nets -of_objects [get_pins $name/Y]]
    set port [expr {[llength [get_ports -quiet -of_objects $in_net]] + [llength [get_ports -quiet -of_objects $out_net]] > 0}]
    set stage [stage_of $name]
    if {$stage eq ""} {
        incr untimed
        set stage {"" ""}
    }
    lassign $stage slack delay
    puts $out "$name\t[get_full_name $in_net]\t[get_full_name $out_net]\t$port\t$slack\t$delay"
    incr count
}
close $out
puts "bound: $count hold buffers written, $untimed with no timed path through their loads"
