# ============================================================================
# views_model.tcl : port slack of the flat block or its timing model
# ============================================================================
# Runs in OpenSTA at one corner. CHECK_SIDE flat reads the netlist with its
# SPEF, CHECK_SIDE model a top that holds one instance of the model.
# views_check.py reads the "reference" and "port" lines.

foreach name {CHECK_SIDE CHECK_LIBS CHECK_NETLIST CHECK_SDC CHECK_TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        exit 1
    }
}
set side $::env(CHECK_SIDE)
if {$side ni {flat model}} {
    puts "error: CHECK_SIDE is $side, not flat or model"
    exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The kit's Liberty puts timing groups on some output pins; the message says
# nothing of the views and would hide those that do.
suppress_msg 1212
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

read_sdc $::env(CHECK_SDC)
# The annotation report also builds the graph with its parasitics. Without
# it the first arrival query below ended the session in a segmentation
# fault (OpenSTA 3.1.0).
if {$side eq "flat"} {
    read_spef $::env(CHECK_SPEF)
    report_parasitic_annotation
}

# The model's delay arcs carry no derate, so the SDC's derates apply to them
# as to any cell; its setup and hold arcs already hold the block's derated
# paths, and no derate reaches them. CHECK_MODEL_DERATE sets a cell delay
# derate of the model's own for a trial.
if {$side eq "model" && [info exists ::env(CHECK_MODEL_DERATE)]} {
    set model_cells [get_lib_cells -of_objects [get_cells *]]
    set_timing_derate -cell_delay -early $::env(CHECK_MODEL_DERATE) $model_cells
    set_timing_derate -cell_delay -late  $::env(CHECK_MODEL_DERATE) $model_cells
}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# Clock arrival at the registers that the port budgets count from, rising
# edge, late and early.
if {$side eq "flat" && [info exists ::env(CHECK_REFERENCE_PINS)]} {
    foreach pin_name $::env(CHECK_REFERENCE_PINS) {
        set pin [get_pins $pin_name]
        puts [format "reference %s %.4f %.4f" $pin_name \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------
# Worst setup and hold slack of every path from an input or to an output.
# A port without a timed path prints "none". The timer gives a port held
# by case analysis a slack of its own, so such a port prints "none" too.
proc slack_text {port value} {
    if {abs($value) > 1e20 || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        return "none"
    }
    return [format "%.4f" $value]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    puts [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] \
        [slack_text $port [get_property $port slack_max]] [slack_text $port [get_property $port slack_min]]]
}
puts "ports done"

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
