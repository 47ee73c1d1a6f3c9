# ============================================================================
# views_timing.tcl : hand-off netlist, SPEF and SDC timed at one corner
# ============================================================================
# Runs in OpenSTA on the views and the kit's Liberty alone, as a chip's
# timing run would. views_check.py reads the two "worst slack" lines and
# counts the warnings.

foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        exit 1
    }
}

# The kit's Liberty puts timing groups on some output pins; the message says
# nothing of the views and would hide those that do.
suppress_msg 1212
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Sign-off also times recovery, removal and inferred clock gating checks.
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The SPEF goes in after the SDC, so that the port loads of the SDC count.
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

report_parasitic_annotation -report_unannotated
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
