# ============================================================================
# macros.tcl : store macros in the two arms of the L
# ============================================================================
# Each bank pair is eight macros in two rows. A row holds two mirrored pairs,
# and each pair faces its pins into a shared channel. Pair 0 lines the north
# edge of the north-west arm, pair 1 the east edge of the south-east arm.

set macro_master fakeram_256x64
set macro_cells  [get_cells -hierarchical -filter "ref_name == $macro_master"]
if {[llength $macro_cells] != 16} {
    error "expected 16 $macro_master instances, found [llength $macro_cells]"
}

set master       [[ord::get_db] findMaster $macro_master]
set dbu          [[ord::get_db_block] getDbUnitsPerMicron]
set macro_width  [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set block_width  [expr {4 * $macro_width + 2 * $macro_channel + $macro_gap}]
set block_height [expr {2 * $macro_height + $macro_gap}]

# Snap to the row and site grid.
proc on_rows {y} { expr {round($y / 0.270) * 0.270} }
proc on_sites {x} { expr {round($x / 0.054) * 0.054} }

# Place one pair's eight macros with the block's lower left corner at x y.
# Row 0 is bank 0, row 1 bank 1; words 0 and 2 face right, 1 and 3 left.
proc place_pair {pair x y} {
    global macro_width macro_height macro_channel macro_gap
    set columns [list 0 \
                      [expr {$macro_width + $macro_channel}] \
                      [expr {2 * $macro_width + $macro_channel + $macro_gap}] \
                      [expr {3 * $macro_width + 2 * $macro_channel + $macro_gap}]]
    foreach bank {0 1} {
        set row_y [on_rows [expr {$y + $bank * ($macro_height + $macro_gap)}]]
        foreach word {0 1 2 3} {
            set cell [get_cells -hierarchical "*pair${pair}*bank${bank}*word${word}*u_macro"]
            if {[llength $cell] != 1} {
                error "macro of pair $pair bank $bank word $word not found"
            }
            set orient [expr {$word % 2 == 0 ? "MY" : "R0"}]
            place_macro -macro_name [get_full_name $cell] \
                -location [list [on_sites [expr {$x + [lindex $columns $word]}]] $row_y] \
                -orientation $orient
        }
    }
}

# ----------------------------------------------------------------------------
# Pair 0: north-west arm, against the west and north edges
# ----------------------------------------------------------------------------
set pair0_x [expr {$core_margin + $macro_halo}]
set pair0_y [expr {$box_height - $core_margin - $macro_halo - $block_height}]
place_pair 0 $pair0_x $pair0_y

# ----------------------------------------------------------------------------
# Pair 1: south-east arm, against the east edge, centred in the arm
# ----------------------------------------------------------------------------
set pair1_x [expr {$box_width - $core_margin - $macro_halo - $block_width}]
set pair1_y [expr {($box_height - $notch_height - $block_height) / 2}]
place_pair 1 $pair1_x $pair1_y

foreach cell $macro_cells {
    [[ord::get_db_block] findInst [get_full_name $cell]] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The pin channels carry up to 278 macro pins each and would fill with logic.
# A soft blockage keeps global placement out of them and still lets the
# legalizer put the hold buffers of the macro inputs there.
foreach {x y} [list $pair0_x $pair0_y $pair1_x $pair1_y] {
    foreach offset [list $macro_width [expr {3 * $macro_width + $macro_channel + $macro_gap}]] {
        set left [expr {$x + $offset}]
        create_blockage -region [list $left $y [expr {$left + $macro_channel}] [expr {$y + $block_height}]] -soft
    }
}
