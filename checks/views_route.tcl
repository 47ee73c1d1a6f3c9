# ============================================================================
# views_route.tcl : chip nets routed over the block on reserved tracks
# ============================================================================
# Runs in the router on a top netlist that holds the block with its pins
# left open and two nets from port to port: one from the west to the east
# edge of the die on a reserved M6 track, one from the south to the north
# edge on a reserved M7 track. The die is exactly as tall as the block, and
# every other layer is obstructed over the L, so a net gets across only on
# the tracks that the LEF leaves open. views_check.py reads the "result"
# lines.

foreach name {CHECK_LEF_DIR CHECK_BLOCK_LEF CHECK_TOP_NETLIST CHECK_DRC} {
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
read_verilog $::env(CHECK_TOP_NETLIST)
link_design views_route

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Kit tracks: M6 rows at 0.016 + 0.064 n, M7 columns at 0.016 + 0.064 n,
# reserved where n is 3 modulo 4. The block sits 19.2 um (300 pitches) east
# of the die's west edge, so its tracks stay on the chip's.
set block_x 19.2
set m6_y    [expr {0.016 + 0.064 * (4 * 195 + 3)}]
set m7_x    [expr {$block_x + 0.016 + 0.064 * (4 * 300 + 3)}]

initialize_floorplan -die_area {0 0 304.64 266.22} -core_area {0 0 304.64 266.22} -site asap7sc7p5t
source [file join [file dirname $lef_dir] openRoad make_tracks.tcl]
place_macro -macro_name u_lane -location [list $block_x 0] -orientation R0 -exact

place_pin -pin_name m6_west  -layer M6 -location [list 0 $m6_y]      -pin_size {0.128 0.032} -force_to_die_boundary
place_pin -pin_name m6_east  -layer M6 -location [list 304.64 $m6_y] -pin_size {0.128 0.032} -force_to_die_boundary
place_pin -pin_name m7_south -layer M7 -location [list $m7_x 0]      -pin_size {0.032 0.128} -force_to_die_boundary
place_pin -pin_name m7_north -layer M7 -location [list $m7_x 266.22] -pin_size {0.032 0.128} -force_to_die_boundary
puts [format "result tracks m6_y %.3f m7_x %.3f" $m6_y $m7_x]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(CHECK_DRC) -verbose 0

# The longest piece of each net on its layer, and where it lies
set unit [[ord::get_db_block] getDbUnitsPerMicron]
foreach {net_name layer_name} {m6_west M6 m7_south M7} {
    set net [[ord::get_db_block] findNet $net_name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "result route $net_name none"
        continue
    }
    set longest {0 0 0 0 0}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
        set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        if {$length > [lindex $longest 0]} {
            set longest [list $length [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lassign $longest length x0 y0 x1 y1
    puts [format "result route %s %s %.3f %.3f %.3f %.3f" $net_name $layer_name \
        [expr {$x0 / double($unit)}] [expr {$y0 / double($unit)}] [expr {$x1 / double($unit)}] [expr {$y1 / double($unit)}]]
}
