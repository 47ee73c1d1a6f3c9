# ============================================================================
# eco_store_raw.tcl : CODING register and forced raw coding
# ============================================================================
# The edit gates the next state of the length scan's stage registers with
# store_raw instead of copying their cones: with the bit set each register
# takes its raw-line value (a constant, or word 0 of the line for the head),
# and with it clear the released logic is unchanged. Equivalence with the
# patched RTL proves the edit.

set block [ord::get_db_block]
set db    [ord::get_db]
set added {}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Registers keep the names synthesis gave them, with a suffix for the kind
# of flip-flop, so they are found by name up to that suffix.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} base
    dict set registers $base $inst
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {inst point} {
    set box [$inst getBBox]
    return [expr {abs([$box xMin] - [lindex $point 0]) + abs([$box yMin] - [lindex $point 1])}]
}

# A new cell is placed where its neighbours are; detailed placement then
# moves it to a free site.
proc add_cell {master name pins point} {
    global block db added
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

proc add_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

# Moves a register's D pin onto a new net, named after the gate that will
# drive it, and returns the old net and the new one.
proc cut_d {inst gate} {
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    set net [add_net ${gate}_d]
    $iterm connect $net
    return [list $old $net]
}

# Clock nets reached from the core_clk port through buffers and inverters
# alone; a net behind a clock gate is not one of them.
proc ungated_core_clock {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "core_clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Signals the edit reads
# ----------------------------------------------------------------------------
# Flip-flops have only an inverted output, so the register file's inputs
# are taken as their complements.
set valid_n [pin_net [register u_ring_node.req_valid] QN]
set write_n [pin_net [register u_ring_node.access_write] QN]
set data0_n [pin_net [register {u_ring_node.access_data[0]}] QN]
for {set bit 0} {$bit < 8} {incr bit} {
    set addr_n($bit) [pin_net [register "u_ring_node.access_addr\[$bit\]"] QN]
}

# The core reset is the synchronizer's output, or the port itself in scan
# mode. Synthesis spread that select over the reset's fanout, so the edit
# builds it once more for the new register.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port $name"
    }
    return [$bterm getNet]
}

proc only_load {net master} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match $master [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] $master cells on [$net getName], expected one"
    }
    return [lindex $found 0]
}

set stage2_n    [pin_net [register u_core_reset.u_sync.stage2] QN]
set scan_mode   [port_net scan_mode]
set scan_mode_n [pin_net [only_load $scan_mode INV*] Y]
set reset_port  [pin_net [only_load [port_net core_rst_n] BUF*] Y]

# ----------------------------------------------------------------------------
# CODING register
# ----------------------------------------------------------------------------
# It sits with the register file's read and write logic, on the clock net
# of the nearest ungated core_clk flip-flop, and enters that flip-flop's
# chain just ahead of it.
set read_data0  [register {u_regfile.req_rdata[0]}]
set read_status [register {u_regfile.req_status[1]}]
set home [centre [list $read_data0 $read_status [register {u_ring_node.access_data[0]}]]]

set candidates {}
foreach inst [dict values $registers] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend candidates [list [distance $inst $home] $inst]
    }
}
set neighbour ""
foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [ungated_core_clock $clock]} {
        set neighbour $inst
        break
    }
}
if {$neighbour eq ""} {
    error "eco: no core_clk flip-flop for the new register"
}
set chain_in [pin_net $neighbour SI]
set neighbour_si [$neighbour findITerm SI]
$neighbour_si disconnect

# Named as synthesis names it, so that equivalence pairs the registers.
set raw_n    [add_net eco1_store_raw_n]
set coding_d [add_net eco1_coding_d]
set coding [add_cell SDFHx1_ASAP7_75t_L {u_regfile.store_raw$_DFFE_PP_} \
    [list CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE] SI $chain_in D $coding_d QN $raw_n] \
    [centre [list $neighbour]]]
$neighbour_si connect $raw_n

# ----------------------------------------------------------------------------
# Decode of index 11
# ----------------------------------------------------------------------------
set here [centre [list $read_data0 $read_status]]
set low_ones    [add_net eco1_index_low_ones]
set high_zeros  [add_net eco1_index_high_zeros]
set index_n     [add_net eco1_index_n]
set write_hit   [add_net eco1_write_hit]
set write_miss  [add_net eco1_write_miss]
set access_miss [add_net eco1_access_miss]
set read_hit    [add_net eco1_read_hit]
set coding_next [add_net eco1_coding_next]

add_cell NOR3x1_ASAP7_75t_L eco1_index_low \
    [list A $addr_n(3) B $addr_n(1) C $addr_n(0) Y $low_ones] $here
add_cell AND4x1_ASAP7_75t_L eco1_index_high \
    [list A $addr_n(7) B $addr_n(6) C $addr_n(5) D $addr_n(4) Y $high_zeros] $here
add_cell NAND3x1_ASAP7_75t_L eco1_index \
    [list A $low_ones B $addr_n(2) C $high_zeros Y $index_n] $here
add_cell NOR3x1_ASAP7_75t_L eco1_write \
    [list A $valid_n B $write_n C $index_n Y $write_hit] $here
add_cell INVx1_ASAP7_75t_L eco1_write_inv \
    [list A $write_hit Y $write_miss] $here
add_cell OR2x2_ASAP7_75t_L eco1_access \
    [list A $valid_n B $index_n Y $access_miss] $here
add_cell NOR2x1_ASAP7_75t_L eco1_read \
    [list A $access_miss B $raw_n Y $read_hit] $here

# ----------------------------------------------------------------------------
# CODING next state
# ----------------------------------------------------------------------------
# Reset clears it, a write of the index loads data bit 0, and otherwise it
# holds.
set reset_n [add_net eco1_core_reset_n]
add_cell AO22x1_ASAP7_75t_L eco1_core_reset \
    [list A1 $scan_mode_n A2 $stage2_n B1 $scan_mode B2 $reset_port Y $reset_n] $here
add_cell AOI22x1_ASAP7_75t_L eco1_coding_select \
    [list A1 $write_hit A2 $data0_n B1 $write_miss B2 $raw_n Y $coding_next] $here
add_cell AND2x2_ASAP7_75t_L eco1_coding_reset \
    [list A $coding_next B $reset_n Y $coding_d] $here

# ----------------------------------------------------------------------------
# Read path
# ----------------------------------------------------------------------------
# Index 11 answers store_raw with status 0; its old answer was zero with
# status 2, so bit 0 of the data gains a term and bit 1 of the status loses
# one.
lassign [cut_d $read_data0 eco1_read_data0] old new
add_cell OR2x2_ASAP7_75t_L eco1_read_data0 [list A $old B $read_hit Y $new] [centre [list $read_data0]]
lassign [cut_d $read_status eco1_read_status1] old new
add_cell AND2x2_ASAP7_75t_L eco1_read_status1 [list A $old B $access_miss Y $new] [centre [list $read_status]]

# ----------------------------------------------------------------------------
# Length scan
# ----------------------------------------------------------------------------
# Raw-line values of the stage registers: the head takes word 0, the
# literal mask 0xfffe, the merge lengths their fixed raw shifts and the
# format 0.
set raw_values [dict create \
    out_lit    [list 16 0xfffe] \
    out_l1     [list 16 0x5554] \
    out_l2     [list 16 0x2221] \
    out_l3     [list 12 0x103] \
    out_l4     [list 8  0x07] \
    out_format [list 2  0x0]]

set stage {}
foreach field {out_head out_lit out_l1 out_l2 out_l3 out_l4 out_format} {
    lappend stage [register "u_compressor.u_scan.$field\[0\]"]
}
set cluster [centre $stage]

# store_raw and its complement are buffered once for the stage.
set raw_far_n [add_net eco1_store_raw_far_n]
set raw_far   [add_net eco1_store_raw_far]
add_cell BUFx4_ASAP7_75t_L eco1_store_raw_n_buffer [list A $raw_n Y $raw_far_n] $cluster
add_cell INVx3_ASAP7_75t_L eco1_store_raw_inverter [list A $raw_n Y $raw_far] $cluster

for {set bit 0} {$bit < 32} {incr bit} {
    set inst [register "u_compressor.u_scan.out_head\[$bit\]"]
    set word0 [pin_net [register "u_compressor.u_scan.out_data\[$bit\]"] D]
    lassign [cut_d $inst eco1_out_head_$bit] old new
    add_cell AO22x1_ASAP7_75t_L eco1_out_head_$bit \
        [list A1 $raw_far A2 $word0 B1 $raw_far_n B2 $old Y $new] [centre [list $inst]]
}

dict for {field value} $raw_values {
    lassign $value width constant
    for {set bit 0} {$bit < $width} {incr bit} {
        set inst [register "u_compressor.u_scan.$field\[$bit\]"]
        lassign [cut_d $inst eco1_${field}_$bit] old new
        if {($constant >> $bit) & 1} {
            add_cell OR2x2_ASAP7_75t_L eco1_${field}_$bit [list A $old B $raw_far Y $new] [centre [list $inst]]
        } else {
            add_cell AND2x2_ASAP7_75t_L eco1_${field}_$bit [list A $old B $raw_far_n Y $new] [centre [list $inst]]
        }
    }
}

puts "eco edit: [llength $added] cells added, store_raw chained ahead of [$neighbour getName]"
