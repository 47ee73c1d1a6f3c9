# ============================================================================
# views_probe.tcl : output arrivals of a corner over clock slews
# ============================================================================
# Runs in sign-off's timer on the hand-off netlist and the corner's SPEF,
# under the constraints that the timing model is written from, with the
# input port nets shorted on the early side as in the model. model_guard.py
# holds the model's clock to output arcs against these arrivals.

# The kit's Liberty puts timing groups on some output pins; the message says
# nothing of the model and would bury the log.
suppress_msg 1212
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_DIR)/$::env(VIEW_DESIGN).v
link_design $::env(VIEW_DESIGN)
read_spef $::env(VIEW_DIR)/$::env(VIEW_DESIGN).$::env(VIEW_CORNER).spef
read_spef -min $::env(VIEW_PORT_SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Clock slews from an ideal edge to 40 ps, past what the port driver of the
# integration notes gives at the clock pins at any corner, with the
# constraints' own load on every output. The load stays as read: the timer keeps a net's reduced
# parasitics, so a load set after the SPEF was not seen.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_ports [get_full_name $source]]
    }
}
set slews {0 5 10 15 20 30 40}
set probes [open $::env(VIEW_PROBES) w]
foreach slew $slews {
    set_input_transition $slew $clock_ports
    foreach port [all_outputs] {
        set pin [sta::get_port_pin $port]
        puts $probes [format "probe %s %s %.4f %.4f %.4f %.4f" $slew [get_full_name $port] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    }
}
close $probes
puts "probes: [llength $clock_ports] clock ports, [llength [all_outputs]] outputs, [llength $slews] clock slews"
