# ============================================================================
# floorplan.tcl : L outline, tracks, macros, rows and taps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] outline.tcl]

read_views SS
read_verilog $netlist_dir/$design.v
link_design $design
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is the box less its north-east notch. The core keeps the same L,
# inset by the core margin on every edge.
set box_x1   [expr {$box_width}]
set box_y1   [expr {$box_height}]
set notch_x  [expr {$box_width - $notch_width}]
set notch_y  [expr {$box_height - $notch_height}]
set m        $core_margin

initialize_floorplan -site $site \
    -die_area  [list 0 0  $box_x1 0  $box_x1 $notch_y  $notch_x $notch_y  $notch_x $box_y1  0 $box_y1] \
    -core_area [list $m $m  [expr {$box_x1 - $m}] $m  [expr {$box_x1 - $m}] [expr {$notch_y - $m}] \
                     [expr {$notch_x - $m}] [expr {$notch_y - $m}]  [expr {$notch_x - $m}] [expr {$box_y1 - $m}] \
                     $m [expr {$box_y1 - $m}]]

source $platform/openRoad/make_tracks.tcl

# Tracks are put in step with the rows now, so that no later step moves them
# under pins that are already placed.
align_tracks

# ----------------------------------------------------------------------------
# Product rules
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] rules.tcl]
thin_reserved_tracks

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] macros.tcl]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows stay 1.08 um (four rows) clear of every macro, and a channel narrower
# than a tap pitch still gets taps at both ends of each row piece.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] grid.tcl]
block_reserved_tracks
keep_out_of_notch

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
report_design_area
