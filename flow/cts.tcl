# ============================================================================
# cts.tcl : clock trees, port budgets after the tree, repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] rules.tcl]

read_views {SS FF}
read_db $build/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $signal_layers
route_trunks_high
apply_padding

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# Trunks run on M6 and M7 and leaves on the lower layers; the tree is
# estimated with M5's values, which lie between the two.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. Their clock pins leave the clock net for the build,
# and join the nearest leaf net of the register tree after it.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -max_skew 50

# Each macro joins the leaf net whose driver is nearest to its clock pin.
proc nearest_leaf_net {x y clock} {
    set best ""
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [$inst findITerm Y]
        set net [$out getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set drives_flop 0
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
                set drives_flop 1
                break
            }
        }
        if {!$drives_flop} continue
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}
foreach item $macro_clock_pins {
    lassign $item iterm old_net
    lassign [[$iterm getInst] getLocation] x y
    set leaf [nearest_leaf_net $x $y core_clk]
    if {$leaf eq ""} {
        error "cts: no leaf net for [[$iterm getInst] getName]"
    }
    $iterm connect $leaf
}

# ----------------------------------------------------------------------------
# Port budgets follow the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
report_design_area

write_db  $build/4_cts.odb
write_def $build/4_cts.def
