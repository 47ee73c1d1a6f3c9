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
