# ============================================================================
# product_rules.tcl : reserved tracks, padding and clock trunks measured
# ============================================================================

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
set reserved_every  4
set reserved_layers {M6 M7}
set padded_pins     5
set filler_cells    {FILLER* DECAP*}
set trunk_layers    {M6 M7}
set clock_ports     {core_clk ring_clk}

# Pin access of a trunk net is the stack and jogs from a driver or load pin
# up to M6. A shape below M6 that lies wholly within this distance of a pin
# of its own net counts as pin access and is allowed; any other shape below
# M6 breaks the rule. The figure is printed with and without the allowance.
set pin_access      1.0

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
# A rule that cannot be judged on an unrouted design is reported as not
# judged when the stage is declared unrouted, and as a failure otherwise.
set passed     0
set failed     0
set not_judged {}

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
    global passed failed not_judged
    if {[llength $not_judged] > 0} {
        puts "$passed passed, $failed failed ([llength $not_judged] not judged: [join $not_judged {, }])"
    } else {
        puts "$passed passed, $failed failed"
    }
    exit [expr {$failed > 0 ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set self_test [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST) eq "1"}]
set unrouted  [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "unrouted"}]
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
    lappend missing "DEF '$def_file' not found (CHECK_DEF)"
}
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ni {routed unrouted}} {
    lappend missing "CHECK_STAGE is '$::env(CHECK_STAGE)', expected routed or unrouted"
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

set block            [ord::get_db_block]
set tech             [ord::get_db_tech]
set units_per_micron [$block getDbUnitsPerMicron]

proc database_units {value} { expr {round($value * $::units_per_micron)} }
proc microns {value} { format %.3f [expr {$value / double($::units_per_micron)}] }

proc is_filler {inst} {
    foreach pattern $::filler_cells {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {![$shape isVia]} {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {$via eq "NULL"} {
                error "via of [[$wire getNet] getName] at [$shape xMin] [$shape yMin] has no definition"
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] ne "ROUTING"} continue
                lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
            }
        }
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Kit track grid
# ----------------------------------------------------------------------------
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

# ============================================================================
# Reserved tracks
# ============================================================================
# A shape breaks the rule when it overlaps the band of a reserved track: the
# centre line plus or minus half the layer's minimum width.
proc check_reserved_tracks {} {
    global block tech reserved_every
    set failures {}
    set grids [kit_tracks]
    set layers {}
    dict for {name grid} $grids {
        dict set layers [$tech findLayer $name] $name
    }

    # Shapes on reserved layers
    set shapes {}
    set counts [dict create wire 0 via 0 special 0 pin 0]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [wire_shapes $wire] {
                lassign $shape layer x0 y0 x1 y1 is_via
                if {![dict exists $layers $layer]} continue
                set kind [expr {$is_via ? "via" : "wire"}]
                lappend shapes [list $kind [$net getName] [dict get $layers $layer] $x0 $y0 $x1 $y1]
                dict incr counts $kind
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    if {$via eq "NULL"} {
                        lappend failures "special via of [$net getName] at [$sbox xMin] [$sbox yMin] has no definition"
                        continue
                    }
                    lassign [$sbox getViaXY] x y
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {![dict exists $layers $layer]} continue
                        lappend shapes [list special [$net getName] [dict get $layers $layer] \
                            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        dict incr counts special
                    }
                } else {
                    set layer [$sbox getTechLayer]
                    if {$layer eq "NULL"} {
                        lappend failures "special wire of [$net getName] at [$sbox xMin] [$sbox yMin] has no layer"
                        continue
                    }
                    if {![dict exists $layers $layer]} continue
                    lappend shapes [list special [$net getName] [dict get $layers $layer] \
                        [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    dict incr counts special
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || ![dict exists $layers $layer]} continue
                lappend shapes [list pin [$bterm getName] [dict get $layers $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict incr counts pin
            }
        }
    }

    # Instance pins on reserved layers
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![info exists ::high_pins($master)]} {
            set ::high_pins($master) 0
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[dict exists $layers [$box getTechLayer]]} {
                            set ::high_pins($master) 1
                        }
                    }
                }
            }
        }
        if {!$::high_pins($master)} continue
        foreach iterm [$inst getITerms] {
            foreach box [$iterm getGeometries] {
                set layer [$box getTechLayer]
                if {![dict exists $layers $layer]} continue
                lappend shapes [list pin "[$inst getName]/[[$iterm getMTerm] getName]" [dict get $layers $layer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict incr counts pin
            }
        }
    }
    if {[llength $shapes] == 0} {
        lappend failures "nothing to check: no shapes on [join [dict keys $grids] { or }]"
    }

    # Overlap with the bands
    set hits [dict create]
    foreach shape $shapes {
        lassign $shape kind owner name x0 y0 x1 y1
        lassign [dict get $grids $name] axis offset pitch
        set half [expr {[[$tech findLayer $name] getWidth] / 2}]
        if {$axis eq "y"} {
            set low $y0
            set high $y1
        } else {
            set low $x0
            set high $x1
        }
        set period [expr {$pitch * $reserved_every}]
        set first [expr {$offset + ($reserved_every - 1) * $pitch}]
        set k [expr {int(floor(double($low - $half - $first) / $period)) + 1}]
        set centre [expr {$first + $k * $period}]
        if {$centre - $half < $high && $centre + $half > $low} {
            dict incr hits $name
            lappend failures "$kind of $owner on $name \[[microns $x0] [microns $y0] [microns $x1] [microns $y1]\] over the reserved track at [microns $centre]"
        }
    }
    set figures {}
    foreach name [dict keys $grids] {
        lappend figures "$name [expr {[dict exists $hits $name] ? [dict get $hits $name] : 0}]"
    }
    set figures "[llength $shapes] shapes on the reserved layers (wire [dict get $counts wire], via [dict get $counts via], special [dict get $counts special], pin [dict get $counts pin]); on reserved tracks: [join $figures {, }]"
    return [list $figures $failures]
}

# ============================================================================
# Padding
# ============================================================================
proc check_padding {} {
    global block padded_pins
    set failures {}

    # Padded masters
    set padded [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isCore]} continue
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals >= $padded_pins} {
                dict set padded $master 1
            }
        }
    }

    # Row pieces and their cells
    set pieces [dict create]
    set site 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
        set site [[$row getSite] getWidth]
    }
    if {[dict size $pieces] == 0} {
        return [list "no rows" [list "nothing to check: no rows"]]
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} continue
        if {![$inst isPlaced]} {
            if {[dict exists $padded [$inst getMaster]]} {
                lappend failures "[$inst getName] is not placed"
            }
            continue
        }
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }

    # Neighbours of padded cells
    set checked 0
    set row_ends 0
    dict for {y row} $cells {
        set row [lsort -integer -index 0 $row]
        set count [llength $row]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $row $i] x0 x1 inst
            if {![dict exists $padded [$inst getMaster]]} continue
            incr checked
            set piece ""
            if {[dict exists $pieces $y]} {
                foreach candidate [dict get $pieces $y] {
                    if {[lindex $candidate 0] <= $x0 && [lindex $candidate 1] >= $x1} {
                        set piece $candidate
                    }
                }
            }
            if {$piece eq ""} {
                lappend failures "[$inst getName] is not on a row"
                continue
            }
            if {$x0 - $site < [lindex $piece 0] || $x1 + $site > [lindex $piece 1]} {
                lappend failures "[$inst getName] has no padding site inside its row at the row end"
                incr row_ends
            }
            for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
                lassign [lindex $row $j] n0 n1 neighbour
                if {$n1 <= $x0 - $site} break
                if {![is_filler $neighbour]} {
                    lappend failures "[$neighbour getName] ([[$neighbour getMaster] getName]) in the left padding site of [$inst getName]"
                }
            }
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $row $j] n0 n1 neighbour
                if {$n0 >= $x1 + $site} break
                if {![is_filler $neighbour]} {
                    lappend failures "[$neighbour getName] ([[$neighbour getMaster] getName]) in the right padding site of [$inst getName]"
                }
            }
        }
    }
    if {$checked == 0} {
        lappend failures "nothing to check: no cells with $padded_pins or more signal pins"
    }
    set figures "[dict size $padded] masters with $padded_pins or more signal pins, $checked cells checked on both sides, [llength $failures] faults ($row_ends at row ends)"
    return [list $figures $failures]
}

# ============================================================================
# Clock trunks
# ============================================================================
# Clock nets are found from the clock ports through buffers, inverters and
# clock gates. A net that reaches a register or macro clock pin is a leaf net;
# every other clock net is a trunk and routes on M6 and M7 only.
proc pass_through {inst} {
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name] || [string match CKINV* $name]} { return A }
    if {[string match ICG* $name]} { return CLK }
    return ""
}

proc clock_nets {} {
    global block clock_ports
    set nets {}
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    set found [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $found $net]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst  [$iterm getInst]
            set mterm [$iterm getMTerm]
            set input [pass_through $inst]
            if {$input ne "" && [$mterm getName] eq $input} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            } elseif {[$mterm getSigType] eq "CLOCK" || ([[$inst getMaster] isBlock] && [$mterm getName] eq "clk")} {
                set leaf 1
            }
        }
        dict set found $net $leaf
    }
    return $found
}

proc check_clock_trunks {} {
    global block tech trunk_layers pin_access unrouted not_judged
    set failures {}
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    # Trunk nets
    set nets [clock_nets]
    set trunks {}
    dict for {net leaf} $nets {
        if {!$leaf} {
            lappend trunks $net
        }
    }
    set counts "[dict size $nets] clock nets, [llength $trunks] trunk nets"
    if {!$routed} {
        if {$unrouted} {
            return [list "$counts; not judged: no wires (stage declared unrouted)" {} not_judged]
        }
        return [list "$counts; not judged: no wires" [list "not judged: no wires"]]
    }
    if {[llength $trunks] == 0} {
        return [list $counts [list "nothing to check: no clock trunk nets"]]
    }

    # Shapes of each trunk
    set allowance [database_units $pin_access]
    set on_trunk 0.0
    set below_all 0.0
    set below_outside 0.0
    set vias_all 0
    set vias_outside 0
    foreach net $trunks {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend failures "trunk net [$net getName] has no wire"
            continue
        }
        # Pin access windows
        set windows {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend windows [list [expr {[$box xMin] - $allowance}] [expr {[$box yMin] - $allowance}] \
                                  [expr {[$box xMax] + $allowance}] [expr {[$box yMax] + $allowance}]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend windows [list [expr {[$box xMin] - $allowance}] [expr {[$box yMin] - $allowance}] \
                                  [expr {[$box xMax] + $allowance}] [expr {[$box yMax] + $allowance}]]
        }
        set outside 0
        foreach shape [wire_shapes $wire] {
            lassign $shape layer x0 y0 x1 y1 is_via
            set length [expr {max($x1 - $x0, $y1 - $y0) / double($::units_per_micron)}]
            if {[$layer getName] in $trunk_layers} {
                if {!$is_via} {
                    set on_trunk [expr {$on_trunk + $length}]
                }
                continue
            }
            set access 0
            foreach window $windows {
                lassign $window w0 v0 w1 v1
                if {$x0 >= $w0 && $y0 >= $v0 && $x1 <= $w1 && $y1 <= $v1} {
                    set access 1
                    break
                }
            }
            if {$is_via} {
                incr vias_all
                if {!$access} { incr vias_outside }
            } else {
                set below_all [expr {$below_all + $length}]
                if {!$access} { set below_outside [expr {$below_outside + $length}] }
            }
            if {!$access} {
                incr outside
                if {$outside <= 3} {
                    lappend failures "trunk net [$net getName] on [$layer getName] at [microns $x0] [microns $y0] away from its pins"
                }
            }
        }
    }
    set figures [format "%s; %.1f um on M6/M7; below M6 counting pin access %.1f um and %d via landings, leaving pin access aside %.1f um and %d via landings" \
        $counts $on_trunk $below_all $vias_all $below_outside $vias_outside]
    return [list $figures $failures]
}

# ============================================================================
# Run
# ============================================================================
set check_names {reserved_tracks padding clock_trunks}

proc run_check {name} {
    if {[catch {check_$name} result]} {
        return [list "could not run" [list "error: $result"]]
    }
    return $result
}

proc show {name result} {
    global not_judged
    lassign $result figures failures state
    if {$state eq "not_judged"} {
        puts [format "%-16s ----  %s" $name $figures]
        lappend not_judged $name
    } else {
        report $name $figures $failures
    }
}

if {!$self_test} {
    foreach name $check_names {
        show $name [run_check $name]
    }
    finish
}

# ============================================================================
# Self-test
# ============================================================================
# Each damage is made in memory, the rule it aims at is measured again and
# must report a failure that the undamaged design did not have; then the
# damage is undone.
set baseline [dict create]
foreach name $check_names {
    lassign [run_check $name] figures failures
    dict set baseline $name $failures
    puts [format "%-16s %s  (undamaged, %d failures)" $name $figures [llength $failures]]
}

# Damage positions
set grids   [kit_tracks]
lassign [dict get $grids M6] axis m6_offset m6_pitch
lassign [dict get $grids M7] axis m7_offset m7_pitch
set m6_reserved [expr {$m6_offset + 7 * $m6_pitch}]
set m6_free     [expr {$m6_offset + 5 * $m6_pitch}]
set m7_reserved [expr {$m7_offset + 11 * $m7_pitch}]

proc padded_cell {} {
    foreach inst [$::block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced]} {
            return $inst
        }
    }
    error "no placed scan flip-flop"
}

proc new_cell {master name x y orient} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set damages {
    "signal wire along a reserved M6 track" reserved_tracks {
        set extra_net [odb::dbNet_create $block selftest_wire]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $extra_net]
        $encoder newPath [$tech findLayer M6] ROUTED
        $encoder addPoint [database_units 20] $m6_reserved
        $encoder addPoint [database_units 30] $m6_reserved
        $encoder end
    } {
        odb::dbNet_destroy $extra_net
    }

    "via landing on a reserved M7 track" reserved_tracks {
        set extra_net [odb::dbNet_create $block selftest_via]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $extra_net]
        $encoder newPath [$tech findLayer M6] ROUTED
        $encoder addPoint [expr {$m7_reserved - [database_units 5]}] $m6_free
        $encoder addPoint $m7_reserved $m6_free
        $encoder addTechVia [$tech findVia VIA67]
        $encoder end
    } {
        odb::dbNet_destroy $extra_net
    }

    "power strap on a reserved M7 track" reserved_tracks {
        set extra_swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $extra_swire [$tech findLayer M7] [expr {$m7_reserved - 16}] [database_units 10] [expr {$m7_reserved + 16}] [database_units 20] STRIPE
    } {
        odb::dbSWire_destroy $extra_swire
    }

    "pin shape on a reserved M6 track" reserved_tracks {
        set extra_pin [odb::dbBPin_create [$block findBTerm scan_en]]
        odb::dbBox_create $extra_pin [$tech findLayer M6] 0 [expr {$m6_reserved - 16}] 192 [expr {$m6_reserved + 16}]
        $extra_pin setPlacementStatus PLACED
    } {
        odb::dbBPin_destroy $extra_pin
    }

    "logic cell in a right padding site" padding {
        set victim [padded_cell]
        set box [$victim getBBox]
        set extra_cell [new_cell INVx1_ASAP7_75t_L selftest_cell [$box xMax] [$box yMin] [$victim getOrient]]
    } {
        odb::dbInst_destroy $extra_cell
    }

    "tap cell in a left padding site" padding {
        set victim [padded_cell]
        set box [$victim getBBox]
        set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
        set extra_cell [new_cell TAPCELL_ASAP7_75t_L selftest_cell [expr {[$box xMin] - [$tap getWidth]}] [$box yMin] [$victim getOrient]]
    } {
        odb::dbInst_destroy $extra_cell
    }

    "clock trunk wire on M3" clock_trunks {
        set clock_net [[$block findBTerm core_clk] getNet]
        set first  [new_cell BUFx2_ASAP7_75t_L selftest_root [database_units 50] [database_units 50.22] R0]
        set second [new_cell BUFx2_ASAP7_75t_L selftest_branch [database_units 60] [database_units 50.22] R0]
        set trunk_net [odb::dbNet_create $block selftest_trunk]
        [$first findITerm A] connect $clock_net
        [$first findITerm Y] connect $trunk_net
        [$second findITerm A] connect $trunk_net
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $trunk_net]
        $encoder newPath [$tech findLayer M6] ROUTED
        $encoder addPoint [database_units 50] $m6_free
        $encoder addPoint [database_units 60] $m6_free
        $encoder newPath [$tech findLayer M3] ROUTED
        $encoder addPoint [database_units 80] [database_units 80]
        $encoder addPoint [database_units 80] [database_units 90]
        $encoder end
    } {
        odb::dbInst_destroy $first
        odb::dbInst_destroy $second
        odb::dbNet_destroy $trunk_net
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
report "self-test" "design restored after the damages, [llength $changed] rules changed" $changed
finish
