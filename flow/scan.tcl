# ============================================================================
# scan.tcl : scan flip-flop swap and chain stitching by location
# ============================================================================
# Chains 0 to 15 take the core_clk registers and chain 16 the ring_clk ones.
# A synchronizer's first stage is always followed by its own second stage,
# so that no chain ends on a first stage and the first stage drives nothing
# but the second.

set scan_chains_core 16
set scan_chain_ring  16

# Scan twin of each plain flip-flop, by drive strength.
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan twin has two more pins, so each register is made anew under its
# own name with the same connections, and its enable joins scan_en.
proc swap_scan_flops {} {
    global scan_twins
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} {
        error "scan: no scan_en net"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $scan_twins $name]} {
            if {[string match DFF* $name]} {
                error "scan: no scan twin for $name ([$inst getName])"
            }
            continue
        }
        set inst_name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped"
}

# ----------------------------------------------------------------------------
# Scan enable port buffer
# ----------------------------------------------------------------------------
# The port buffers leave out a port that case analysis holds in every mode.
# With the shift mode read, scan_en is free there and gets one; should it
# not, it is given one here.
proc buffer_scan_enable {} {
    set net   [[ord::get_db_block] findNet scan_en]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
        puts "scan: scan_en already has a port buffer"
        return
    }
    insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_en_input -net_name scan_en_buffered
    puts "scan: scan_en buffered at its port, ahead of [llength $loads] loads"
}

# ----------------------------------------------------------------------------
# Clock of a register
# ----------------------------------------------------------------------------
# Follows the clock pin back through buffers, inverters and clock gates to a
# clock port, and returns the port's name.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Registers of a domain are ordered along a serpentine of horizontal bands
# 10 um high, then cut into chains of equal length.
proc serpentine_order {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / 10000}]
        set along [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -command compare_serpentine $keyed] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc compare_serpentine {a b} {
    set band [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$band != 0} {
        return $band
    }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]
}

# A synchronizer's second stage is moved to just after its first stage.
proc keep_synchronizers_together {order} {
    set seconds {}
    foreach inst $order {
        if {[string match *stage2* [$inst getName]]} {
            dict set seconds [string map {stage2 stage1} [$inst getName]] $inst
        }
    }
    set result {}
    foreach inst $order {
        set name [$inst getName]
        if {[string match *stage2* $name]} continue
        lappend result $inst
        if {[dict exists $seconds $name]} {
            lappend result [dict get $seconds $name]
        }
    }
    if {[llength $result] != [llength $order]} {
        error "scan: synchronizer stages do not pair up"
    }
    return $result
}

proc connect_chain {index chain} {
    set block [ord::get_db_block]
    set input  [$block findNet "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan: ports of chain $index not found"
    }

    # The RTL ties the scan outputs low. The port leaves its tie net, a tie
    # cell that then drives nothing goes, and the last register drives the
    # port.
    set out_net [$output getNet]
    $output disconnect
    if {[llength [$out_net getBTerms]] == 0} {
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]] && [llength [$out_net getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$out_net getITerms]] == 0} {
            odb::dbNet_destroy $out_net
        }
    }

    set previous $input
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    if {[string match *stage1* [[lindex $chain end] getName]]} {
        error "scan: chain $index ends on a synchronizer's first stage"
    }
    $output connect $previous
}

proc stitch_scan_chains {} {
    global scan_chains_core scan_chain_ring
    set core {}
    set ring {}
    foreach inst [scan_flops] {
        set source [clock_source [$inst findITerm CLK]]
        switch $source {
            core_clk { lappend core $inst }
            ring_clk { lappend ring $inst }
            default  { error "scan: [$inst getName] is clocked from '$source'" }
        }
    }

    set core [keep_synchronizers_together [serpentine_order $core]]
    set length [expr {([llength $core] + $scan_chains_core - 1) / $scan_chains_core}]
    set first 0
    for {set index 0} {$index < $scan_chains_core} {incr index} {
        set last [expr {min($first + $length, [llength $core]) - 1}]
        if {[string match *stage1* [[lindex $core $last] getName]]} {
            incr last
        }
        connect_chain $index [lrange $core $first $last]
        set first [expr {$last + 1}]
    }
    connect_chain $scan_chain_ring [keep_synchronizers_together [serpentine_order $ring]]
    puts "scan: [llength $core] core registers in $scan_chains_core chains of up to $length, [llength $ring] ring registers in chain $scan_chain_ring"
}
