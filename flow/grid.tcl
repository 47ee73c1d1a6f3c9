# ============================================================================
# grid.tcl : power grid with rails on M1 and M2, straps on M8 and M9
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rows are 270 nm apart and the reserved M6 tracks 256 nm, so a plain stack
# from a rail to M8 lands on a reserved track in about a third of the rows.
# The rails therefore rise on narrow M5 feed strips, and each strip meets the
# M8 straps in single-cut stacks whose M6 and M7 landings sit on the middle
# free track of a reserved period. Pitches are whole periods (256 nm). The
# M6 landing keeps to the minimum width so it stays inside its track; the
# M7 landing keeps its full via enclosure, which the deck checks
# (V7.M7.EN.1) and which still clears the reserved M7 tracks by 100 nm.
# The feed strips stand 2.56 um apart per net: at 5.12 um the SRAMs, at
# 3 mW each, dropped VSS by 3.3% through them.
set feed_offset  [free_track_offset M7 0.120 2.0]
set strap_offset [free_track_offset M6 1.600 2.0]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 1.160 -pitch 2.56  -offset $feed_offset
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.520 -pitch 10.24 -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.520 -pitch 10.24 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1 -ongrid {M6 M7} -min_width_layers {M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros' supply bars on M4 meet the feed strips that cross them.
define_pdn_grid -name macros -macro -cells fakeram_256x64 -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $build/grid_failed_vias.rpt

# ----------------------------------------------------------------------------
# V7 enclosure
# ----------------------------------------------------------------------------
# The M7 to M8 vias of the stacks come with no M7 enclosure of their own,
# and the deck wants 11 nm on two opposite sides of each V7 cut. A short M7
# piece along the free track of each stack gives it that.
set m7      [[ord::get_db_tech] findLayer M7]
set patched 0
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || ![string match via7_8_* [$via getName]]} continue
            lassign [$box getViaXY] x y
            odb::dbSBox_create $swire $m7 [expr {$x - 16}] [expr {$y - 27}] [expr {$x + 16}] [expr {$y + 27}] STRIPE
            incr patched
        }
    }
}
puts "grid: $patched V7 cuts given an M7 enclosure"
