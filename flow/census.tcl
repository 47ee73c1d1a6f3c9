# ============================================================================
# census.tcl : setup endpoints that a shorter core period fails
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set signoff  $::env(CENSUS_SIGNOFF)
set database $::env(CENSUS_DB)
set mode     $::env(CENSUS_MODE)
set period   $::env(CENSUS_PERIOD)
set out      $::env(CENSUS_OUT)
set corner   SS
if {[info exists ::env(CENSUS_CORNER)]} {
    set corner $::env(CENSUS_CORNER)
}
set sdc  [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]
set spef $signoff/parasitics/$corner.spef

proc need {file} {
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
        error "census: cannot read $file"
    }
}
foreach file [list $database $sdc $spef] {
    need $file
}
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Sign-off keeps its own copy of the register libraries, with the clock gate
# arcs always enabled, and reads the kit's other groups at the same Vt.
set registers [lsort [glob -nocomplain $signoff/liberty$lib_dir/asap7sc7p5t_SEQ_*_${corner}_nldm_*.lib]]
if {![llength $registers]} {
    error "census: no register library of corner $corner under $signoff/liberty"
}
set libraries {}
foreach register $registers {
    need $register
    regexp {_SEQ_([A-Z]+)_} [file tail $register] -> vt
    foreach group {AO OA SIMPLE} {
        lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz $register
}
lappend libraries $lib_dir/fakeram_256x64.lib
foreach library $libraries {
    need $library
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![llength [get_lib_cells -quiet */$name]]} {
        error "census: no Liberty view of $name"
    }
}

read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the constraints
# read from the routed tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The arrivals asked for by the constraints leave each net reduced before
# set_load reaches the output ports, so the wires are read again, as
# sign-off does.
read_spef $spef

set annotation $out/census_${mode}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set unannotated 0
foreach line [split [exec cat $annotation] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
        error "census: unparsed line of the annotation report: $line"
    }
    set net [$pin getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "census: $name drives a load and has no parasitics"
    }
    incr unannotated
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set core_period [get_property [get_clocks core_clk] period]
set margin [expr {$core_period - $period}]
if {$margin <= 0} {
    error "census: period $period is not below the constraints' $core_period"
}

set table [open $out/census_${mode}_endpoints.tsv.part w]
puts $table "# mode $mode corner $corner core_clk $core_period period $period margin [format %.4f $margin]"
puts $table "# database $database"
puts $table "# parasitics $spef"
puts $table "# constraints $sdc"
puts $table "# dangling drivers without parasitics $unannotated"
puts $table "endpoint\tstartpoint\tlaunch\tcapture\tslack_ps"
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    set launch  [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $table [join [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
                           [expr {$launch in {"" NULL} ? "" : [get_full_name $launch]}] \
                           [expr {$capture in {"" NULL} ? "" : [get_full_name $capture]}] \
                           [format %.4f [get_property $end slack]]] \t]
    incr count
}
puts $table "# end $count"
close $table
if {$count == 0} {
    error "census: no setup endpoint timed"
}

# Each endpoint below the margin with the arrival at every pin of its path,
# the launching clock pin's first, and the middle of each pin's cell.
proc place {pin} {
    global block
    if {[get_property $pin is_port]} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    }
    set unit [$block getDbUnitsPerMicron]
    format "%.3f\t%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc describe {pin arrival} {
    if {[get_property $pin is_port]} {
        return [join [list point [get_full_name $pin] "" "" [format %.4f $arrival] [place $pin]] \t]
    }
    set cell [get_cells -of_objects $pin]
    return [join [list point [get_full_name $pin] [get_full_name $cell] [get_property $cell ref_name] \
                      [format %.4f $arrival] [place $pin]] \t]
}

# A pin's arrival read in the middle of the loop frees the path objects, so
# the paths are read whole before any launching clock pin is looked up.
set found {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max $margin] {
    set launch  [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    set head [list path [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
                  [expr {$launch in {"" NULL} ? "" : [get_full_name $launch]}] \
                  [expr {$capture in {"" NULL} ? "" : [get_full_name $capture]}] \
                  [format %.4f [get_property $end slack]]]
    set points {}
    foreach point [get_property $end points] {
        lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    lappend found [list $head $points]
}

set paths [open $out/census_${mode}_paths.tsv.part w]
puts $paths "# mode $mode margin [format %.4f $margin]"
foreach path $found {
    lassign $path head points
    puts $paths [join $head \t]
    set first [lindex $points 0 0]
    if {![get_property $first is_port]} {
        set clocks {}
        foreach pin [get_pins -of_objects [get_cells -of_objects $first]] {
            if {[get_property $pin is_register_clock]} {
                lappend clocks $pin
            }
        }
        if {[llength $clocks] != 1} {
            error "census: no single clock pin launches [get_full_name $first]"
        }
        puts $paths [describe [lindex $clocks 0] [get_property [lindex $clocks 0] arrival_max_rise]]
    }
    foreach point $points {
        puts $paths [describe {*}$point]
    }
}
puts $paths "# end [llength $found]"
close $paths

file rename -force $out/census_${mode}_endpoints.tsv.part $out/census_${mode}_endpoints.tsv
file rename -force $out/census_${mode}_paths.tsv.part $out/census_${mode}_paths.tsv
puts "census: $mode $corner, $count endpoint paths, margin [format %.1f $margin] ps"
