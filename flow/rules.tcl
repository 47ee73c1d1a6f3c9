# ============================================================================
# rules.tcl : product rules applied to the kit at setup
# ============================================================================

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------
# Every fourth track of M6 and M7 is kept for the chip's own wires. The track
# grid loses those tracks, so that routers and grid vias keep to the others.
# After the power grid is built, a blockage of the layer's wire width covers
# each one across the die, so that no wire, via landing or jog of this block
# can touch it. The grid comes first because its via generator treats a
# blockage beside a stack as a fault even where the stack keeps to free tracks.
proc thin_reserved_tracks {} {
    global reserved_layers reserved_every reserved_pattern
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    foreach name $reserved_layers {
        set layer [$tech findLayer $name]
        set grid  [$block findTrackGrid $layer]
        set patterns_x {}
        for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
            lappend patterns_x [$grid getGridPatternX $i]
        }
        set patterns_y {}
        for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
            lappend patterns_y [$grid getGridPatternY $i]
        }
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {$horizontal} {
            set preferred [lindex $patterns_y 0]
            set patterns_y {}
        } else {
            set preferred [lindex $patterns_x 0]
            set patterns_x {}
        }
        set reserved_pattern($name) $preferred
        lassign $preferred origin count step

        # Free tracks as patterns of four times the pitch.
        set period [expr {$step * $reserved_every}]
        for {set offset 0} {$offset < $reserved_every - 1} {incr offset} {
            set first [expr {$origin + $offset * $step}]
            set lines [expr {($count - $offset + $reserved_every - 1) / $reserved_every}]
            if {$horizontal} {
                lappend patterns_y [list $first $lines $period]
            } else {
                lappend patterns_x [list $first $lines $period]
            }
        }
        odb::dbTrackGrid_destroy $grid
        set grid [odb::dbTrackGrid_create $block $layer]
        foreach pattern $patterns_x {
            $grid addGridPatternX {*}$pattern
        }
        foreach pattern $patterns_y {
            $grid addGridPatternY {*}$pattern
        }
        puts "reserved tracks: $name loses track [expr {$reserved_every - 1}] of every $reserved_every from [expr {$origin + ($reserved_every - 1) * $step}]"
    }
}

proc block_reserved_tracks {} {
    global reserved_layers reserved_every reserved_pattern
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    foreach name $reserved_layers {
        set layer [$tech findLayer $name]
        set half  [expr {[$layer getWidth] / 2}]
        lassign $reserved_pattern($name) origin count step
        set blocked 0
        for {set index [expr {$reserved_every - 1}]} {$index < $count} {incr index $reserved_every} {
            set coord [expr {$origin + $index * $step}]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                odb::dbObstruction_create $block $layer [$die xMin] [expr {$coord - $half}] [$die xMax] [expr {$coord + $half}]
            } else {
                odb::dbObstruction_create $block $layer [expr {$coord - $half}] [$die yMin] [expr {$coord + $half}] [$die yMax]
            }
            incr blocked
        }
        puts "reserved tracks: $blocked blocked on $name"
    }
}

# Offset of a strap from the core's corner, such that the centre of a strap of
# the given width lies on the middle free track of a reserved period, at or
# after the distance asked for. Stacks on such a strap land on free tracks.
proc free_track_offset {name width distance} {
    global reserved_every reserved_pattern
    lassign $reserved_pattern($name) origin count step
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set core   [[ord::get_db_block] getCoreArea]
    set layer  [[ord::get_db_tech] findLayer $name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set corner [$core yMin]
    } else {
        set corner [$core xMin]
    }
    set period [expr {$step * $reserved_every}]
    set middle [expr {$origin + $step}]
    set wanted [expr {$corner + round($distance * $dbu) + round($width * $dbu / 2)}]
    set k [expr {int(ceil(($wanted - $middle) / double($period)))}]
    set centre [expr {$middle + $k * $period}]
    return [expr {($centre - $corner) / double($dbu) - $width / 2.0}]
}

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# The notch belongs to the cache's tag pipeline. It gets no rows from the L
# core, and a blockage on every routing layer keeps wires out of it.
proc keep_out_of_notch {} {
    global box_width box_height notch_width notch_height
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set x0 [expr {round(($box_width - $notch_width) * $dbu)}]
    set y0 [expr {round(($box_height - $notch_height) * $dbu)}]
    set x1 [expr {round($box_width * $dbu)}]
    set y1 [expr {round($box_height * $dbu)}]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
}

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
# Cells with five or more signal pins, scan flip-flops included, keep one
# empty site on each side, which only filler may take. The list is read from
# the kit's cell views rather than typed in.
proc padded_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} continue
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] in {POWER GROUND}} continue
                incr signals
            }
            if {$signals >= 5} {
                lappend masters [$master getName]
            }
        }
    }
    return $masters
}

proc apply_padding {} {
    set masters [padded_masters]
    set_placement_padding -masters $masters -left 1 -right 1
    puts "padding: [llength $masters] masters with five or more signal pins"
}

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# Every clock net above the last buffer level routes on the trunk layers. The
# nets that reach register and macro clock pins stay on the signal layers.
proc route_trunks_high {} {
    global trunk_layers
    set_routing_layers -clock $trunk_layers
}
