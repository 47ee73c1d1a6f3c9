# ============================================================================
# synth.tcl : gate-level synthesis of the lane at the slow corner
# ============================================================================
# Arguments: top, output folder, SDC, then the RTL files. Libraries come from
# SYNTH_LIBS (cells first, the macro's view last, since the first sets units).

lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their RTL names and count, so that sign-off's RTL check and
# the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

read_verilog -sv {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build and report
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/$top.v
report_results
report_cell_usage
report_checks -path_count 5 -format end
report_worst_slack -max
