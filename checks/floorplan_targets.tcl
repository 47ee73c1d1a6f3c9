# ============================================================================
# floorplan_targets.tcl : placed design against floorplan and scan targets
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
set flow_dir   [file join [file dirname $checks_dir] flow]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The specification's ceiling for a placed or routed design (Meknes-LCE
# specification, section 6.1): the 50% start plus room for the tree, repair
# and ECO buffers.
set utilization_limit 0.60
set macro_master      fakeram_256x64
set macro_count       16
set macro_orients     {MY R0 MY R0}
set chain_count       17
set ring_chain        16
set reserved_every    4
set reserved_layers   {M6 M7}
set row_height        0.270

set pin_sides {
    cache_evict_*  notch_vertical
    cache_fetch_*  notch_vertical
    cache_fill_*   notch_horizontal
    mc_*           south
    ring_*         west
    scan_*         west
    core_clk       west
    core_rst_n     west
}
set side_layers {
    west              M4
    notch_vertical    M4
    south             M5
    notch_horizontal  M5
}

set lef_files {
    asap7_tech_1x_201209.lef
    asap7sc7p5t_28_L_1x_220121a.lef
    asap7sc7p5t_28_R_1x_220121a.lef
    asap7sc7p5t_28_SL_1x_220121a.lef
    fakeram_256x64.lef
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set passed 0
set failed 0

proc report {name figures failures} {
    global passed failed
    if {[llength $failures] == 0} {
        puts [format "%-16s pass  %s" $name $figures]
        incr passed
    } else {
        puts [format "%-16s FAIL  %s" $name $figures]
        foreach failure [lrange $failures 0 19] {
            puts "                       $failure"
        }
        if {[llength $failures] > 20} {
            puts "                       ... [expr {[llength $failures] - 20}] more"
        }
        incr failed
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set self_test [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST) eq "1"}]
set def_file  [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
if {[info exists ::env(CHECK_LEF_DIR)]} {
    set lef_dir $::env(CHECK_LEF_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
} else {
    set lef_dir ""
}

set missing {}
foreach lef $lef_files {
    if {![file readable [file join $lef_dir $lef]]} {
        lappend missing "LEF $lef not found in '$lef_dir'"
    }
}
if {$def_file eq "" || ![file readable $def_file]} {
    lappend missing "placed DEF '$def_file' not found (CHECK_DEF)"
}
if {![file readable [file join $flow_dir outline.tcl]]} {
    lappend missing "outline sizes [file join $flow_dir outline.tcl] not found"
}
if {[llength $missing] > 0} {
    report inputs "cannot run" $missing
    finish
}

foreach lef $lef_files {
    read_lef [file join $lef_dir $lef]
}
if {[catch {read_def $def_file} message] || [ord::get_db_block] eq "NULL"} {
    report inputs "cannot read $def_file" [list $message]
    finish
}
source [file join $flow_dir outline.tcl]

set block            [ord::get_db_block]
set tech             [ord::get_db_tech]
set units_per_micron [$block getDbUnitsPerMicron]

proc database_units {value} { expr {round($value * $::units_per_micron)} }
proc microns {value} { format %.3f [expr {$value / double($::units_per_micron)}] }

set box_x   [database_units $box_width]
set box_y   [database_units $box_height]
set notch_x [database_units [expr {$box_width - $notch_width}]]
set notch_y [database_units [expr {$box_height - $notch_height}]]
set margin  [database_units $core_margin]

proc polygon_points {polygon} {
    set points [$polygon getPoints]
    set result {}
    for {set i 0} {$i < [odb::Points_size $points]} {incr i} {
        set point [odb::Points_get $points $i]
        lappend result [list [$point getX] [$point getY]]
    }
    if {[llength $result] > 1 && [lindex $result 0] eq [lindex $result end]} {
        set result [lrange $result 0 end-1]
    }
    return $result
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
# Buffers, inverters and clock gates are seen through.
proc pass_through {inst} {
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match HB* $name]} { return {A 0} }
    if {[string match INV* $name] || [string match CKINV* $name]} { return {A 1} }
    if {[string match ICG* $name]} { return {CLK 0} }
    return {}
}

proc source_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[info exists ::source_cache($net)]} {
            lassign $::source_cache($net) port more
            return [list $port [expr {$inversions + $more}]]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} { break }
        set gate [pass_through [$driver getInst]]
        if {$gate eq ""} { break }
        lassign $gate input inverts
        incr inversions $inverts
        set input [[$driver getInst] findITerm $input]
        if {$input eq "NULL"} { break }
        set net [$input getNet]
    }
    return [list "" $inversions]
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {![info exists ::source_cache($net)]} {
        set ::source_cache($net) [source_port $net]
    }
    return [lindex $::source_cache($net) 0]
}

proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0 && [llength $seen] < 256} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend loads $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
                    && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend loads $iterm
                continue
            }
            set gate [pass_through $inst]
            if {$gate ne "" && [lindex $gate 0] eq "A" && [[$iterm getMTerm] getName] eq "A"} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $loads
}

# ============================================================================
# Checks
# ============================================================================
# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
proc check_outline {} {
    global block box_x box_y notch_x notch_y margin
    set failures {}

    # Die corners
    set expected [list [list 0 0] [list $box_x 0] [list $box_x $notch_y] \
                       [list $notch_x $notch_y] [list $notch_x $box_y] [list 0 $box_y]]
    set die [polygon_points [$block getDieAreaPolygon]]
    if {[lsort $die] ne [lsort $expected]} {
        lappend failures "die has [llength $die] corners [lrange $die 0 7], expected $expected"
    }

    # A DEF carries no core outline, so the core is judged by its rows: each
    # lies inside the L inset by the core margin, and together they reach
    # every edge of it.
    set inset $margin
    set south_band [list $inset $inset [expr {$box_x - $inset}] [expr {$notch_y - $inset}]]
    set west_arm   [list $inset $inset [expr {$notch_x - $inset}] [expr {$box_y - $inset}]]
    set reach [dict create west $box_x south $box_y east 0 north 0 notch_vertical 0 notch_horizontal 0]
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set inside 0
        foreach region [list $south_band $west_arm] {
            lassign $region x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend failures "row [$row getName] outside the core L"
        }
        dict set reach west  [expr {min([dict get $reach west], [$box xMin])}]
        dict set reach south [expr {min([dict get $reach south], [$box yMin])}]
        dict set reach north [expr {max([dict get $reach north], [$box yMax])}]
        if {[$box yMax] <= $notch_y - $inset} {
            dict set reach east [expr {max([dict get $reach east], [$box xMax])}]
            dict set reach notch_horizontal [expr {max([dict get $reach notch_horizontal], [$box yMax])}]
        } else {
            dict set reach notch_vertical [expr {max([dict get $reach notch_vertical], [$box xMax])}]
        }
        incr rows
    }
    if {$rows == 0} {
        lappend failures "no rows"
    }
    dict for {edge wanted} [dict create west $inset south $inset north [expr {$box_y - $inset}] east [expr {$box_x - $inset}] \
            notch_horizontal [expr {$notch_y - $inset}] notch_vertical [expr {$notch_x - $inset}]] {
        if {[dict get $reach $edge] != $wanted} {
            lappend failures "rows reach [microns [dict get $reach $edge]] at the $edge edge of the core, expected [microns $wanted]"
        }
    }
    set figures "die box [microns $box_x] x [microns $box_y] less notch [microns [expr {$box_x - $notch_x}]] x [microns [expr {$box_y - $notch_y}]], $rows rows filling the L inset by [microns $inset]"
    return [list $figures $failures]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
proc check_utilization {} {
    global block utilization_limit used_area core_area box_x box_y notch_x notch_y margin
    set inset $margin
    set core_area [expr {double($box_x - 2 * $inset) * ($notch_y - 2 * $inset)
                         + double($notch_x - 2 * $inset) * ($box_y - $notch_y)}]

    # Cell and macro area
    set cells  0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set used_area [expr {$cells + $macros}]
    set failures {}
    if {$core_area <= 0 || $used_area <= 0} {
        return [list "nothing to measure" [list "core area or cell area is empty"]]
    }
    set utilization [expr {$used_area / $core_area}]
    if {$utilization > $utilization_limit} {
        lappend failures [format "utilization %.1f%% above the %.0f%% limit" \
            [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
    }
    set square [expr {double($::units_per_micron) * $::units_per_micron}]
    set figures [format "L core %.1f um2, standard cells %.1f um2, macros %.1f um2, utilization %.1f%% (limit %.0f%%)" \
        [expr {$core_area / $square}] [expr {$cells / $square}] [expr {$macros / $square}] \
        [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
    return [list $figures $failures]
}

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------
proc check_notch {} {
    global block tech box_x box_y notch_x notch_y
    set failures {}
    set notch [list $notch_x $notch_y $box_x $box_y]

    # Instances, pins and rows
    set insts 0
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] {*}$notch]} {
            lappend failures "instance [$inst getName] in the notch"
            incr insts
        }
    }
    set pins 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[overlaps $box {*}$notch]} {
                    lappend failures "pin [$bterm getName] in the notch"
                    incr pins
                }
            }
        }
    }
    set rows 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$notch]} {
            lappend failures "row [$row getName] in the notch"
            incr rows
        }
    }

    # Routing blockage over the whole notch. The database adds blockages of
    # its own outside a die that is not a rectangle; those are not counted.
    set layers 0
    set covered 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        incr layers
        set found 0
        foreach obstruction [$block getObstructions] {
            if {[$obstruction isSystemReserved]} continue
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y
                    && [$box xMax] >= $box_x && [$box yMax] >= $box_y} {
                set found 1
                break
            }
        }
        if {$found} {
            incr covered
        } else {
            lappend failures "no routing blockage over the notch on [$layer getName]"
        }
    }
    if {$layers == 0} {
        lappend failures "no routing layers"
    }
    set figures "$insts instances, $pins pin shapes, $rows rows in the notch; blockage over it on $covered of $layers routing layers"
    return [list $figures $failures]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# The router takes the notch for an obstruction, so the flow sets pins on
# the notch edges back by an end-of-line space; a pin within 0.2 um of the
# notch edge counts as on it.
set notch_setback 200

proc pin_side {box} {
    global box_x box_y notch_x notch_y notch_setback
    if {[$box xMin] == 0 && [$box yMax] <= $box_y} { return west }
    if {[$box yMin] == 0 && [$box xMax] <= $box_x} { return south }
    if {[$box xMax] <= $notch_x && [$box xMax] >= $notch_x - $notch_setback
        && [$box yMin] >= $notch_y && [$box yMax] <= $box_y} { return notch_vertical }
    if {[$box yMax] <= $notch_y && [$box yMax] >= $notch_y - $notch_setback
        && [$box xMin] >= $notch_x && [$box xMax] <= $box_x} { return notch_horizontal }
    return none
}

proc check_pin_sides {} {
    global block pin_sides side_layers
    set failures {}
    array set counts {west 0 south 0 notch_vertical 0 notch_horizontal 0}
    set total 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set expected ""
        foreach {pattern side} $pin_sides {
            if {[string match $pattern $name]} {
                set expected $side
                break
            }
        }
        if {$expected eq ""} {
            lappend failures "$name has no side in the targets"
            continue
        }
        set shapes 0
        set good 1
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr shapes
                set side  [pin_side $box]
                set layer [[$box getTechLayer] getName]
                if {$side ne $expected} {
                    lappend failures "$name on $side edge, expected $expected"
                    set good 0
                } elseif {$layer ne [dict get $side_layers $side]} {
                    lappend failures "$name on $layer, expected [dict get $side_layers $side]"
                    set good 0
                }
            }
        }
        if {$shapes == 0} {
            lappend failures "$name has no pin shape"
            continue
        }
        if {$good} {
            incr counts($expected)
        }
        incr total
    }
    if {$total == 0} {
        lappend failures "no signal pins"
    }
    set figures "$total pins: west $counts(west), south $counts(south), notch vertical $counts(notch_vertical), notch horizontal $counts(notch_horizontal) on their edges and layers"
    return [list $figures $failures]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro faces the side of its bounding box that holds the middle of its
# signal pins.
proc facing {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { return none }
    set box [$inst getBBox]
    expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "right" : "left"}
}

proc check_macros {} {
    global block macro_master macro_count macro_orients box_x box_y notch_x notch_y margin
    global core_margin macro_halo row_height
    set failures {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} {
            lappend macros $inst
        }
    }
    if {[llength $macros] != $macro_count} {
        lappend failures "[llength $macros] $macro_master instances, expected $macro_count"
    }
    if {[llength $macros] == 0} {
        return [list "no macros" $failures]
    }

    set allowance [database_units [expr {$core_margin + $macro_halo + $row_height}]]
    set arms [dict create \
        0 [list "north-west arm" $margin $notch_y [expr {$notch_x - $margin}] [expr {$box_y - $margin}]] \
        1 [list "south-east arm" $notch_x $margin [expr {$box_x - $margin}] [expr {$notch_y - $margin}]]]
    set channels {}
    foreach pair {0 1} {
        set members {}
        foreach inst $macros {
            if {[string match *pair${pair}* [$inst getName]]} {
                lappend members $inst
            }
        }
        if {[llength $members] != $macro_count / 2} {
            lappend failures "[llength $members] macros of pair $pair, expected [expr {$macro_count / 2}]"
        }
        if {[llength $members] == 0} continue
        lassign [dict get $arms $pair] arm x0 y0 x1 y1
        set top 0
        set right 0
        foreach inst $members {
            set box [$inst getBBox]
            if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
                lappend failures "[$inst getName] outside the $arm"
            }
            if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
                lappend failures "[$inst getName] is [$inst getPlacementStatus]"
            }
            set top   [expr {max($top, [$box yMax])}]
            set right [expr {max($right, [$box xMax])}]
        }
        if {$pair == 0 && $box_y - $top > $allowance} {
            lappend failures "pair 0 stands [microns [expr {$box_y - $top}]] from the north edge, allowed [microns $allowance]"
        }
        if {$pair == 1 && $box_x - $right > $allowance} {
            lappend failures "pair 1 stands [microns [expr {$box_x - $right}]] from the east edge, allowed [microns $allowance]"
        }

        # Rows of mirrored pairs
        set rows [dict create]
        foreach inst $members {
            dict lappend rows [[$inst getBBox] yMin] $inst
        }
        dict for {y row} $rows {
            set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
            set orients {}
            foreach inst $row {
                lappend orients [$inst getOrient]
            }
            if {$orients ne $macro_orients} {
                lappend failures "pair $pair row at y [microns $y] has orientations $orients, expected $macro_orients"
                continue
            }
            foreach {left right} $row {
                set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
                if {[facing $left] ne "right" || [facing $right] ne "left" || $gap <= 0} {
                    lappend failures "[$left getName] and [$right getName] do not face a shared channel"
                } else {
                    lappend channels [microns $gap]
                }
            }
        }
    }

    # Overlap
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            if {[overlaps [[lindex $macros $j] getBBox] [$a xMin] [$a yMin] [$a xMax] [$a yMax]]} {
                lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    set figures "[llength $macros] $macro_master, [llength $channels] shared pin channels of [lsort -unique $channels] um"
    return [list $figures $failures]
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------
# The kit's track grid is read from its own track script, since the design's
# grid has the reserved tracks taken out.
proc kit_tracks {} {
    global lef_dir reserved_layers tech
    set script [file join [file dirname $lef_dir] openRoad make_tracks.tcl]
    set channel [open $script]
    set text [read $channel]
    close $channel
    set result {}
    foreach name $reserved_layers {
        set layer [$tech findLayer $name]
        set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
        if {![regexp -line "^\\s*make_tracks\\s+$name\\s+(.*)$" $text -> options]} {
            error "no $name tracks in $script"
        }
        dict set result $name [list $axis [database_units [dict get $options -${axis}_offset]] [database_units [dict get $options -${axis}_pitch]]]
    }
    return $result
}

proc check_reserved_tracks {} {
    global block tech reserved_layers reserved_every
    set failures {}
    set die [$block getDieArea]
    set figures {}
    dict for {name grid} [kit_tracks] {
        lassign $grid axis offset pitch
        set layer [$tech findLayer $name]
        set half  [expr {[$layer getWidth] / 2}]
        if {[$layer getPitch] != $pitch} {
            lappend failures "$name pitch [microns [$layer getPitch]] in the LEF, [microns $pitch] in the kit's tracks"
        }

        # Blockages across the die
        set spans [dict create]
        foreach obstruction [$block getObstructions] {
            if {[$obstruction isSystemReserved]} continue
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $layer} continue
            if {$axis eq "y" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
                dict set spans [list [$box yMin] [$box yMax]] 1
            }
            if {$axis eq "x" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                dict set spans [list [$box xMin] [$box xMax]] 1
            }
        }
        set end [expr {$axis eq "y" ? [$die yMax] : [$die xMax]}]
        set reserved 0
        set blocked 0
        for {set index [expr {$reserved_every - 1}]} {$offset + $index * $pitch <= $end} {incr index $reserved_every} {
            set centre [expr {$offset + $index * $pitch}]
            incr reserved
            set low  [expr {$centre - $half}]
            set high [expr {$centre + $half}]
            set found [dict exists $spans [list $low $high]]
            if {!$found} {
                foreach span [dict keys $spans] {
                    if {[lindex $span 0] <= $low && [lindex $span 1] >= $high} {
                        set found 1
                        break
                    }
                }
            }
            if {$found} {
                incr blocked
            } else {
                lappend failures "$name reserved track $index at [microns $centre] has no blockage across the die"
            }
        }
        if {$reserved == 0} {
            lappend failures "$name has no reserved tracks in the die"
        }

        # Preferred-direction track grid
        set track_grid [$block findTrackGrid $layer]
        if {$track_grid eq "NULL"} {
            lappend failures "$name has no track grid"
            continue
        }
        set tracks [expr {$axis eq "y" ? [$track_grid getGridY] : [$track_grid getGridX]}]
        if {[llength $tracks] == 0} {
            lappend failures "$name track grid is empty"
        }
        set held 0
        foreach coord $tracks {
            set step [expr {$coord - $offset}]
            if {$step % $pitch != 0} {
                lappend failures "$name track at [microns $coord] is off the kit's grid"
            } elseif {($step / $pitch) % $reserved_every == $reserved_every - 1} {
                lappend failures "$name track grid holds reserved track [expr {$step / $pitch}] at [microns $coord]"
                incr held
            }
        }
        lappend figures "$name $blocked of $reserved reserved tracks blocked, grid of [llength $tracks] tracks holds $held"
    }
    return [list [join $figures "; "] $failures]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc check_scan_chains {} {
    global block chain_count ring_chain chain_members
    array unset ::source_cache
    set failures {}

    # Flip-flops and scan ports
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] == 0} {
        lappend failures "no scan flip-flops"
    }
    set inputs 0
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
            incr inputs
        }
    }
    if {$inputs != $chain_count} {
        lappend failures "$inputs scan inputs, expected $chain_count"
    }

    # Trace
    set chain_of [dict create]
    set lengths {}
    set chain_members [dict create]
    for {set index 0} {$index < $chain_count} {incr index} {
        set input  [$block findBTerm "scan_in\[$index\]"]
        set output [$block findBTerm "scan_out\[$index\]"]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
            lappend failures "chain $index has no scan_in or scan_out port"
            lappend lengths "$index:-"
            continue
        }
        set domain [expr {$index == $ring_chain ? "ring_clk" : "core_clk"}]
        set net  [$input getNet]
        set members {}
        set ended 0
        while {[llength $members] <= [llength $flops]} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set after [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$index\]"}]
                lappend failures "chain $index reaches [llength $loads] scan inputs after $after"
                break
            }
            set load [lindex $loads 0]
            if {[string match *BTerm* $load]} {
                if {[$load getName] ne "scan_out\[$index\]"} {
                    lappend failures "chain $index ends on [$load getName]"
                } else {
                    set ended 1
                }
                break
            }
            set flop [$load getInst]
            if {[dict exists $chain_of $flop]} {
                lappend failures "chain $index meets [$flop getName] of chain [dict get $chain_of $flop] again"
                break
            }
            dict set chain_of $flop $index
            lappend members $flop
            set clock [clock_port [$flop findITerm CLK]]
            if {$clock ne $domain} {
                lappend failures "chain $index holds [$flop getName] clocked from '$clock', expected $domain"
            }
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend failures "chain $index stops at [$flop getName] with QN open"
                break
            }
        }
        if {$ended && [llength $members] == 0} {
            lappend failures "chain $index is empty"
        }
        if {$ended && [llength $members] > 0 && [string match *stage1* [[lindex $members end] getName]]} {
            lappend failures "chain $index ends on synchronizer first stage [[lindex $members end] getName]"
        }
        dict set chain_members $index $members
        lappend lengths "$index:[llength $members]"
    }

    # Chain membership and scan enables
    set off_chain 0
    set wrong_enable 0
    set enables [dict create]
    foreach flop $flops {
        if {![dict exists $chain_of $flop]} {
            incr off_chain
            lappend failures "[$flop getName] on no chain"
        }
        set enable [[$flop findITerm SE] getNet]
        if {![dict exists $enables $enable]} {
            dict set enables $enable [expr {$enable eq "NULL" ? {"" 0} : [source_port $enable]}]
        }
        lassign [dict get $enables $enable] port inversions
        if {$port ne "scan_en" || $inversions % 2 != 0} {
            incr wrong_enable
            lappend failures "[$flop getName] SE not driven from scan_en"
        }
    }
    set figures "[llength $flops] flip-flops, $off_chain off chain, $wrong_enable SE off scan_en; lengths $lengths"
    return [list $figures $failures]
}

# ============================================================================
# Run
# ============================================================================
set check_names {outline utilization notch pin_sides macros reserved_tracks scan_chains}

proc run_check {name} {
    if {[catch {check_$name} result]} {
        return [list "could not run" [list "error: $result"]]
    }
    return $result
}

if {!$self_test} {
    foreach name $check_names {
        report $name {*}[run_check $name]
    }
    finish
}

# ============================================================================
# Self-test
# ============================================================================
# Each damage is made in memory, the check it aims at is run again and must
# report a failure that the undamaged design did not have; then the damage is
# undone.
set baseline [dict create]
foreach name $check_names {
    lassign [run_check $name] figures failures
    dict set baseline $name $failures
    puts [format "%-16s %s  (undamaged, %d failures)" $name $figures [llength $failures]]
}

proc first_inst {filter} {
    foreach inst [$::block getInsts] {
        if {[apply [list inst $filter] $inst]} {
            return $inst
        }
    }
    error "no instance for the damage"
}

proc reserved_obstruction {name} {
    foreach obstruction [$::block getObstructions] {
        if {[$obstruction isSystemReserved]} continue
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $name && [$box xMax] - [$box xMin] == [[$::tech findLayer $name] getWidth]} {
            return $obstruction
        }
        if {[[$box getTechLayer] getName] eq $name && [$box yMax] - [$box yMin] == [[$::tech findLayer $name] getWidth]} {
            return $obstruction
        }
    }
    error "no reserved-track blockage on $name"
}

set damages {
    "die drawn as the full box" outline {
        set saved_die [$block getDieAreaPolygon]
        $block setDieArea [odb::new_Rect 0 0 $box_x $box_y]
    } {
        $block setDieArea $saved_die
    }

    "core filled past the limit with extra macros" utilization {
        set master [[ord::get_db] findMaster $macro_master]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set extra [expr {int(($utilization_limit * $core_area - $used_area) / $area) + 2}]
        set added {}
        for {set i 0} {$i < $extra} {incr i} {
            lappend added [odb::dbInst_create $block $master selftest_macro_$i]
        }
    } {
        foreach inst $added { odb::dbInst_destroy $inst }
    }

    "standard cell moved into the notch" notch {
        set victim [first_inst {expr {[[$inst getMaster] getType] eq "CORE"}}]
        set saved_location [$victim getLocation]
        $victim setLocation [expr {($notch_x + $box_x) / 2}] [expr {($notch_y + $box_y) / 2}]
    } {
        $victim setLocation {*}$saved_location
    }

    "row added in the notch" notch {
        set site [[lindex [$block getRows] 0] getSite]
        set extra_row [odb::dbRow_create $block selftest_row $site [expr {$notch_x + 1080}] [expr {$notch_y + 1080}] R0 HORIZONTAL 100 [$site getWidth]]
    } {
        odb::dbRow_destroy $extra_row
    }

    "notch blockage removed from M3" notch {
        foreach obstruction [$block getObstructions] {
            if {[$obstruction isSystemReserved]} continue
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq "M3" && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y
                    && [$box xMax] >= $box_x && [$box yMax] >= $box_y} {
                set saved_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbObstruction_destroy $obstruction
                break
            }
        }
    } {
        odb::dbObstruction_create $block [$tech findLayer M3] {*}$saved_box
    }

    "cache_fill_valid pin moved to the west edge" pin_sides {
        set extra_pin [odb::dbBPin_create [$block findBTerm cache_fill_valid]]
        odb::dbBox_create $extra_pin [$tech findLayer M4] 0 [database_units 150] 192 [expr {[database_units 150] + 24}]
        $extra_pin setPlacementStatus PLACED
    } {
        odb::dbBPin_destroy $extra_pin
    }

    "core_clk pin drawn on M5 on its own edge" pin_sides {
        set extra_pin [odb::dbBPin_create [$block findBTerm core_clk]]
        odb::dbBox_create $extra_pin [$tech findLayer M5] 0 [database_units 110] 192 [expr {[database_units 110] + 24}]
        $extra_pin setPlacementStatus PLACED
    } {
        odb::dbBPin_destroy $extra_pin
    }

    "pair 0 macro rotated" macros {
        set victim [$block findInst u_pair0_bank0_word0_u_macro]
        if {$victim eq "NULL"} { set victim [first_inst {string match *pair0* [$inst getName]}] }
        set saved_orient [$victim getOrient]
        set saved_location [$victim getLocation]
        set saved_status [$victim getPlacementStatus]
        $victim setPlacementStatus PLACED
        $victim setOrient [expr {$saved_orient eq "R0" ? "MY" : "R0"}]
        $victim setPlacementStatus $saved_status
    } {
        $victim setPlacementStatus PLACED
        $victim setOrient $saved_orient
        $victim setLocation {*}$saved_location
        $victim setPlacementStatus $saved_status
    }

    "pair 1 macro moved onto its neighbour" macros {
        set victim [first_inst {string match *pair1*word1* [$inst getName]}]
        set saved_location [$victim getLocation]
        set saved_status [$victim getPlacementStatus]
        $victim setPlacementStatus PLACED
        $victim setLocation [expr {[lindex $saved_location 0] - [database_units 15]}] [lindex $saved_location 1]
        $victim setPlacementStatus $saved_status
    } {
        $victim setPlacementStatus PLACED
        $victim setLocation {*}$saved_location
        $victim setPlacementStatus $saved_status
    }

    "M6 reserved-track blockage deleted" reserved_tracks {
        set obstruction [reserved_obstruction M6]
        set box [$obstruction getBBox]
        set saved_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    } {
        odb::dbObstruction_create $block [$tech findLayer M6] {*}$saved_box
    }

    "reserved M7 track added to the track grid" reserved_tracks {
        set layer [$tech findLayer M7]
        set track_grid [$block findTrackGrid $layer]
        set saved_x {}
        set saved_y {}
        for {set i 0} {$i < [$track_grid getNumGridPatternsX]} {incr i} { lappend saved_x [$track_grid getGridPatternX $i] }
        for {set i 0} {$i < [$track_grid getNumGridPatternsY]} {incr i} { lappend saved_y [$track_grid getGridPatternY $i] }
        $track_grid addGridPatternX [expr {16 + 7 * 64}] 1 256
    } {
        odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
        set track_grid [odb::dbTrackGrid_create $block $layer]
        foreach pattern $saved_x { $track_grid addGridPatternX {*}$pattern }
        foreach pattern $saved_y { $track_grid addGridPatternY {*}$pattern }
    }

    "chain link broken" scan_chains {
        set members [dict get $chain_members 3]
        set victim [[lindex $members [expr {[llength $members] / 2}]] findITerm SI]
        set saved_net [$victim getNet]
        set spare [odb::dbNet_create $block selftest_spare]
        $victim disconnect
        $victim connect $spare
    } {
        $victim disconnect
        $victim connect $saved_net
        odb::dbNet_destroy $spare
    }

    "core chain register clocked from ring_clk" scan_chains {
        set victim [[lindex [dict get $chain_members 0] 0] findITerm CLK]
        set saved_net [$victim getNet]
        $victim disconnect
        $victim connect [[$block findBTerm ring_clk] getNet]
    } {
        $victim disconnect
        $victim connect $saved_net
    }

    "chain ends on a synchronizer first stage" scan_chains {
        set victim [lindex [dict get $chain_members 5] end]
        set saved_name [$victim getName]
        $victim rename ${saved_name}_stage1
    } {
        $victim rename $saved_name
    }

    "scan enable of a register taken off scan_en" scan_chains {
        set victim [[lindex [dict get $chain_members 16] 0] findITerm SE]
        set saved_net [$victim getNet]
        set spare [odb::dbNet_create $block selftest_spare]
        $victim disconnect
        $victim connect $spare
    } {
        $victim disconnect
        $victim connect $saved_net
        odb::dbNet_destroy $spare
    }
}

puts ""
foreach {description target damage undo} $damages {
    if {[catch {uplevel #0 $damage} message]} {
        report "self-test" "$description: damage could not be made" [list $message]
        continue
    }
    lassign [run_check $target] figures failures
    set new {}
    foreach failure $failures {
        if {$failure ni [dict get $baseline $target]} {
            lappend new $failure
        }
    }
    if {[llength $new] > 0} {
        report "self-test" "$description: seen by $target ([lindex $new 0])" {}
    } else {
        report "self-test" "$description: unseen by $target" [list "no new failure"]
    }
    if {[catch {uplevel #0 $undo} message]} {
        report "self-test" "$description: damage could not be undone" [list $message]
    }
}

set changed {}
foreach name $check_names {
    if {[lindex [run_check $name] 1] ne [dict get $baseline $name]} {
        lappend changed $name
    }
}
report "self-test" "design restored after the damages, [llength $changed] checks changed" $changed
finish
