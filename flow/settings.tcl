# ============================================================================
# settings.tcl : kit paths, libraries and layers of every stage
# ============================================================================

set design       meknes_lce
set platform     $::env(FLOW_HOME)/platforms/asap7
set build        $::env(FLOW_BUILD)
set netlist_dir  $::env(FLOW_NETLIST_DIR)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                       $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                       $platform/lef/fakeram_256x64.lef]

set lib_dir      $platform/lib/NLDM
proc corner_libs {corner} {
    global lib_dir
    set libs {}
    foreach vt {LVT SLVT} {
        foreach group {AO OA SIMPLE} {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The port driver of the limits is a regular-Vt buffer.
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/fakeram_256x64.lib
    return $libs
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L
set tie_cells    {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *ASRHQN* DHL* DLL* *_SL *_R}
set fill_cells   {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set scan_flop    SDFHx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# The released grade keeps SLVT out of the layout (none). A faster grade
# gives it to cells on failing paths and takes it back where slack allows
# (slack); with free, every step may choose it, as in the trial layouts.
set grade        [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : "8533"}]
set slvt         [expr {[info exists ::env(FLOW_SLVT)] ? $::env(FLOW_SLVT) : "none"}]
if {$slvt eq "free"} {
    set dont_use [lsearch -all -inline -not -exact $dont_use *_SL]
}

# Gaps beside SLVT cells take the SLVT fill and decap cells.
if {$slvt ne "none"} {
    lappend fill_cells FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
                       DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# pad, as release 1.0 did, takes every endpoint to 20 ps at the clock tree
# and route stages, which left every FF endpoint at 14 ps or more and
# 18,000 buffers for release 1.2 to take back. margin repairs only the
# endpoints below the specification's 5 ps.
set hold_policy  [expr {[info exists ::env(FLOW_HOLD)] ? $::env(FLOW_HOLD) : "pad"}]
switch $hold_policy {
    pad {
        set hold_margin_cts   20
        set hold_margin_route 20
        set hold_options      {}
    }
    margin {
        set hold_margin_cts   5
        set hold_margin_route 5
        set hold_options      {-hold_missed_only}
    }
    default {
        error "hold policy '$hold_policy' is neither pad nor margin"
    }
}

# Clock tree cells are LVT in every grade, because a tree of mixed Vt moves
# its insertion delay differently at each corner.
set clock_vt      L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root    BUFx16f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M2-M7
set trunk_layers   M6-M7
set pin_layer_h    M4
set pin_layer_v    M5
set reserved_layers {M6 M7}
set reserved_every  4

# With more than one corner, each gets its own libraries, so that repairs
# see setup at the slow corner and hold at the fast one in one session.
proc read_views {corners} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach lib [corner_libs $corners] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en at 0, and the shift mode times it
# from its port. Stages that buffer or repair read both modes, so that
# scan_en gets a port buffer, a tree and hold repair. Scenes of the shift
# mode are named shift_CORNER beside the functional ones.
# A session of one corner has a single scene, which the first scene defined
# would take over, so the functional mode gets one of its own first.
proc read_modes {corners} {
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    set scenes [lmap scene [get_scenes] {get_name $scene}]
    if {"shift_[lindex $corners 0]" ni $scenes} {
        if {[llength $corners] == 1} {
            define_scene $corners -mode func -liberty [corner_libs $corners]
        }
        foreach corner $corners {
            define_scene shift_$corner -mode shift -liberty [corner_libs $corner]
        }
    }
    set_mode func
    puts "modes: [lmap scene [get_scenes] {get_name $scene}]"
}

proc propagate_clocks {} {
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# ----------------------------------------------------------------------------
# SLVT by slack
# ----------------------------------------------------------------------------
# Setup is repaired with LVT cells first. SLVT is then open to threshold
# swaps alone, on the paths that still miss the margin, and power recovery
# takes it back where slack allows. Clock tree cells are kept out of it.
proc slvt_by_slack {margin} {
    global dont_use
    repair_timing -setup -setup_margin $margin -skip_vt_swap
    set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    puts "slvt: worst setup slack [format %.1f $worst] after LVT repair, margin $margin"
    if {$worst < $margin} {
        unset_dont_use [get_lib_cells */*_SL]
        repair_timing -setup -setup_margin $margin -sequence vt_swap
        set_dont_use $dont_use
        repair_timing -recover_power 100 -setup_margin $margin
    }
}

# Clock tree cells by Vt: a cell of another Vt stops the stage.
proc check_clock_vt {} {
    global clock_vt
    set others {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            if {![string match *_ASAP7_75t_$clock_vt [$master getName]]} {
                lappend others "[[$iterm getInst] getName] ([$master getName])"
            }
        }
    }
    puts "clock tree Vt: [llength $others] cells not of Vt $clock_vt"
    if {[llength $others] > 0} {
        error "clock tree cells of another Vt: [lrange $others 0 9]"
    }
}
