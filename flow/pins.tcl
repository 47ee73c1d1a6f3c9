# ============================================================================
# pins.tcl : port placement on the edges of the L
# ============================================================================
# Cache channels use the two notch edges, memory controller channels the
# south edge, and the ring, test, clock and reset pins the west edge. Bits of
# a group are spread evenly over the group's stretch of edge in name order.

set notch_x [expr {$box_width - $notch_width}]
set notch_y [expr {$box_height - $notch_height}]

proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Nearest routing track of a layer's preferred direction, in microns.
proc on_track {layer_name coord} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set dbu [$block getDbUnitsPerMicron]
    set index [expr {round(($coord * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# Spread the ports of the patterns from one point of an edge to another.
# An edge is west, south, notch_west (the notch's vertical side) or
# notch_south (its horizontal side).
set pin_length 0.192
set pin_width  0.024

# The router takes the notch for an obstruction, so pins on its edges keep
# an end-of-line space from it.
set notch_gap  0.144

proc place_on_edge {edge from to patterns} {
    global box_width notch_x notch_y pin_layer_h pin_layer_v pin_length pin_width notch_gap
    set half [expr {$pin_length / 2}]
    set names [ports_in_order $patterns]
    set count [llength $names]
    if {$count == 0} {
        error "no ports match $patterns"
    }
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$edge in {west notch_west}} {
            set along [on_track $pin_layer_h $along]
        } else {
            set along [on_track $pin_layer_v $along]
        }
        switch $edge {
            west        { set layer $pin_layer_h; set location [list $half $along] }
            notch_west  { set layer $pin_layer_h; set location [list [expr {$notch_x - $notch_gap - $half}] $along] }
            south       { set layer $pin_layer_v; set location [list $along $half] }
            notch_south { set layer $pin_layer_v; set location [list $along [expr {$notch_y - $notch_gap - $half}]] }
        }
        if {$layer eq $pin_layer_h} {
            set size [list $pin_length $pin_width]
        } else {
            set size [list $pin_width $pin_length]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
    puts "pins: $count on $edge from $from to $to"
}

# ----------------------------------------------------------------------------
# Cache channels
# ----------------------------------------------------------------------------
place_on_edge notch_west [expr {$notch_y + 4}] [expr {$box_height - 4}] \
    {cache_evict_valid cache_evict_ready cache_evict_last cache_evict_addr* cache_evict_data*
     cache_fetch_valid cache_fetch_ready cache_fetch_id* cache_fetch_addr*}
place_on_edge notch_south [expr {$notch_x + 4}] [expr {$box_width - 4}] \
    {cache_fill_valid cache_fill_ready cache_fill_last cache_fill_id* cache_fill_data*}

# ----------------------------------------------------------------------------
# Memory controller channels
# ----------------------------------------------------------------------------
place_on_edge south 8 [expr {$notch_x - 4}] \
    {mc_write_valid mc_write_ready mc_write_last mc_write_format* mc_write_addr* mc_write_data*
     mc_read_valid mc_read_ready mc_read_id* mc_read_addr*}
place_on_edge south [expr {$notch_x + 4}] [expr {$box_width - 8}] \
    {mc_return_valid mc_return_ready mc_return_last mc_return_format* mc_return_id* mc_return_data*}

# ----------------------------------------------------------------------------
# Ring, test, clocks and resets
# ----------------------------------------------------------------------------
place_on_edge west 20 100 \
    {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*
     scan_mode scan_en scan_in* scan_out*
     core_rst_n core_clk}
