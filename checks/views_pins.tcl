# ============================================================================
# views_pins.tcl : every block pin routed from the chip through the LEF
# ============================================================================
# Runs in the router on a top netlist that holds one instance of the block,
# with every block pin on a top port of the same name. The ports stand on
# the die's edges, 19.2 um outside the block, and every net is routed to its
# block pin. views_check.py reads the "result" line and the DRC report.

foreach name {CHECK_LEF_DIR CHECK_BLOCK_LEF CHECK_BLOCK_LIB CHECK_TOP_NETLIST CHECK_DRC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        exit 1
    }
}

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

initialize_floorplan -die_area {0 0 304.64 304.64} -core_area {0 0 304.64 304.64} -site asap7sc7p5t
source [file join [file dirname $lef_dir] openRoad make_tracks.tcl]
place_macro -macro_name u_lane -location {19.2 19.2} -orientation R0 -exact
place_pins -hor_layers M4 -ver_layers M5

set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(CHECK_DRC) -verbose 0

set nets   0
set routed 0
foreach net [[ord::get_db_block] getNets] {
    incr nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "result nets $nets routed $routed"
