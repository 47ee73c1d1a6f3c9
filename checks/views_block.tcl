# ============================================================================
# views_block.tcl : block LEF and Liberty placed and timed in a chip
# ============================================================================
# Runs in the router on a top netlist that holds one instance of the block,
# with every block pin on a top port of the same name. views_check.py reads
# the "result" lines and counts the warnings of the log.

foreach name {CHECK_LEF_DIR CHECK_BLOCK_LEF CHECK_BLOCK_LIB CHECK_TOP_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set lef_dir $::env(CHECK_LEF_DIR)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
    read_lef $lef_dir/$lef
}
read_lef $::env(CHECK_BLOCK_LEF)
read_liberty $::env(CHECK_BLOCK_LIB)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design views_top

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The block sits 19.2 um in from the die's corner, a whole number of M6 and
# M7 pitches, so that its reserved tracks fall on the chip's tracks.
initialize_floorplan -die_area {0 0 304.64 304.64} -core_area {0 0 304.64 304.64} -site asap7sc7p5t
place_macro -macro_name u_lane -location {19.2 19.2} -orientation R0 -exact

set inst [[ord::get_db_block] findInst u_lane]
set box  [$inst getBBox]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "result placed %s %s %.3f %.3f %.3f %.3f" [[$inst getMaster] getName] [$inst getPlacementStatus] \
    [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
puts "result pins [llength [get_pins u_lane/*]]"
puts "result arcs [llength [get_timing_edges -of_objects [get_cells u_lane]]]"

# ----------------------------------------------------------------------------
# Timing through the block
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 937.5 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_input_delay  0 -clock core_clk [get_ports {cache_* mc_* scan_*} -filter "direction == input"]
set_input_delay  0 -clock ring_clk [get_ports {ring_in_*}]
set_output_delay 0 -clock core_clk [get_ports {cache_* mc_* scan_*} -filter "direction == output"]
set_output_delay 0 -clock ring_clk [get_ports {ring_out_*}]

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2
