# ============================================================================
# clock_skew.tcl : core clock skew and port register arrival spread
# ============================================================================
# Runs in OpenROAD on a DEF with its clock tree. With CHECK_CORNER unset the
# session starts one fresh session for each of SS, TT and FF and adds up
# their results. The arrival of a register is the clock's arrival at its
# clock pin, midway between the early and late arrival, so that the derates
# of func.sdc cancel.

set skew_limit   80.0
set spread_limit 25.0
set clock_name   core_clk
set port_groups  {cache_* mc_*}
set corners      {SS TT FF}

set checks_dir [file dirname [file normalize [info script]]]
set repo_dir   [file dirname $checks_dir]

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
        puts [format "%-22s pass  %s" $name $figures]
        incr passed
    } else {
        puts [format "%-22s FAIL  %s" $name $figures]
        foreach failure [lrange $failures 0 9] {
            puts "                             $failure"
        }
        if {[llength $failures] > 10} {
            puts "                             ... [expr {[llength $failures] - 10}] more"
        }
        incr failed
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 ? 1 : 0}]
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set self_test  [expr {[setting CHECK_SELFTEST 0] eq "1"}]
set corner     [setting CHECK_CORNER ""]
set spef_file  [setting CHECK_SPEF ""]
set sdc_file   [setting CHECK_SDC [file join $repo_dir constraints func.sdc]]
set report_dir [setting CHECK_REPORT_DIR [file join $repo_dir build clock_skew]]
set flow_home  [setting FLOW_HOME /opt/orfs/flow]
set lef_dir    [setting CHECK_LEF_DIR $flow_home/platforms/asap7/lef]
set lib_dir    [setting CHECK_LIB_DIR $flow_home/platforms/asap7/lib/NLDM]
set def_file   [setting CHECK_DEF ""]
if {$def_file eq ""} {
    foreach stage {6_final.def 4_cts.def} {
        if {[file readable [file join $repo_dir build flow $stage]]} {
            set def_file [file join $repo_dir build flow $stage]
            break
        }
    }
}

# ----------------------------------------------------------------------------
# One session for each corner
# ----------------------------------------------------------------------------
# The corners run side by side, each in a fresh session of one thread.
if {$corner eq ""} {
    set sessions {}
    foreach each $corners {
        set ::env(CHECK_CORNER) $each
        set ::env(CHECK_DEF)    $def_file
        set command [list [info nameofexecutable] -exit -no_init -threads 1 [info script] 2>@1]
        if {[catch {open |$command r} channel]} {
            report "session $each" "cannot start" [list $channel]
            continue
        }
        lappend sessions $each $channel
    }
    foreach {each channel} $sessions {
        set text [read $channel]
        set status [catch {close $channel}]
        set lines [split [string trimright $text] "\n"]
        puts [join [lsearch -all -inline -not -regexp $lines {^\[(WARNING|INFO)}] "\n"]
        if {[regexp {^(\d+) passed, (\d+) failed$} [lindex $lines end] -> good bad]} {
            incr passed $good
            incr failed $bad
            if {$status && $bad == 0} {
                report "session $each" "ended in error" [list [lindex $lines end]]
            }
        } else {
            report "session $each" "ended without a result" [lrange $lines end-9 end]
        }
    }
    finish
}

set missing {}
if {$corner ni $corners} {
    lappend missing "CHECK_CORNER is '$corner', expected one of $corners"
}
foreach lef $lef_files {
    if {![file readable [file join $lef_dir $lef]]} {
        lappend missing "LEF $lef not found in '$lef_dir'"
    }
}
if {$def_file eq "" || ![file readable $def_file]} {
    lappend missing "DEF with a clock tree '$def_file' not found (CHECK_DEF)"
}
if {![file readable $sdc_file]} {
    lappend missing "constraints '$sdc_file' not found (CHECK_SDC)"
}
if {$spef_file ne "" && ![file readable $spef_file]} {
    lappend missing "parasitics '$spef_file' not found (CHECK_SPEF)"
}
set libs {}
if {$corner in $corners} {
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO OA SIMPLE} {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    lappend libs $lib_dir/fakeram_256x64.lib
}
foreach lib $libs {
    if {![file readable $lib]} {
        lappend missing "Liberty $lib not found"
    }
}
if {[llength $missing] > 0} {
    report inputs "cannot run" $missing
    finish
}

# ----------------------------------------------------------------------------
# Design, corner and clocks
# ----------------------------------------------------------------------------
# The SDC measures the mean arrival for the port budgets when it is read,
# so the parasitics come first.
set setup {
    foreach lef $lef_files {
        read_lef [file join $lef_dir $lef]
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_def $def_file
    source $flow_home/platforms/asap7/setRC.tcl
    if {$spef_file ne "" && !$self_test} {
        read_spef $spef_file
        set parasitics "extracted ([file tail $spef_file])"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}
if {[catch $setup message]} {
    report inputs "cannot load the design at $corner" [split $message "\n"]
    finish
}
puts "corner $corner: def [file tail $def_file], parasitics $parasitics, constraints [file tail $sdc_file]"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
proc register_arrivals {} {
    global clock_name
    set arrivals {}
    set missing {}
    set macros {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} { lappend macros [$master getName] }
        }
    }
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macros} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            lappend missing [get_full_name $pin]
            continue
        }
        dict set arrivals [get_full_name $cell] [expr {($early + $late) / 2.0}]
        set ::clock_pins([get_full_name $cell]) $pin
    }
    return [list $arrivals $missing]
}

# Registers whose D comes from a port of the groups, or that drive one.
proc port_registers {arrivals} {
    global port_groups
    set inputs  [get_ports -quiet $port_groups -filter "direction == input"]
    set outputs [get_ports -quiet $port_groups -filter "direction == output"]
    set found {}
    if {[llength $inputs] > 0} {
        foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
            set name [get_full_name $cell]
            if {[dict exists $arrivals $name]} { dict set found $name 1 }
        }
    }
    if {[llength $outputs] > 0} {
        foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
            set name [get_full_name $cell]
            if {[dict exists $arrivals $name]} { dict set found $name 1 }
        }
    }
    return [dict keys $found]
}

proc extremes {arrivals names} {
    set low  [lindex $names 0]
    set high [lindex $names 0]
    set sum  0.0
    foreach name $names {
        set time [dict get $arrivals $name]
        set sum [expr {$sum + $time}]
        if {$time < [dict get $arrivals $low]}  { set low $name }
        if {$time > [dict get $arrivals $high]} { set high $name }
    }
    return [list $low $high [expr {$sum / [llength $names]}]]
}

# Returns the skew and the spread, after printing and judging both.
proc measure {label} {
    global corner clock_name skew_limit spread_limit report_dir parasitics
    lassign [register_arrivals] arrivals missing
    set names [dict keys $arrivals]
    if {[llength $missing] > 0} {
        report "$label arrivals" "[llength $missing] register clock pins without an arrival" $missing
    }
    if {[llength $names] == 0} {
        report "$label skew" "no $clock_name register found" {"zero registers"}
        return {}
    }

    file mkdir $report_dir
    set path [file join $report_dir "arrivals_${corner}[expr {$label eq "" ? "" : "_damaged"}].txt"]
    set out [open $path w]
    puts $out "# $clock_name arrival at each register clock pin, ps, $corner corner, parasitics $parasitics"
    foreach name [lsort $names] {
        puts $out [format "%9.2f  %s" [dict get $arrivals $name] $name]
    }
    close $out
    puts "arrivals of [llength $names] registers in $path"

    lassign [extremes $arrivals $names] low high mean
    set skew [expr {[dict get $arrivals $high] - [dict get $arrivals $low]}]
    set figures [format "%.1f ps (limit %.0f) at %s: %.1f to %.1f ps over %d registers, mean %.1f" \
        $skew $skew_limit $corner [dict get $arrivals $low] [dict get $arrivals $high] [llength $names] $mean]
    set failures {}
    if {$skew > $skew_limit} {
        set failures [list "earliest $low" "latest $high"]
    }
    report "${label}core skew" $figures $failures

    set ports [port_registers $arrivals]
    if {[llength $ports] == 0} {
        report "${label}port spread" "no port register found" {"zero port registers"}
        return [list $skew {}]
    }
    lassign [extremes $arrivals $ports] low high mean
    set spread [expr {max([dict get $arrivals $high] - $mean, $mean - [dict get $arrivals $low])}]
    set figures [format "%.1f ps from the mean (limit %.0f) at %s: %.1f to %.1f ps over %d port registers, mean %.1f" \
        $spread $spread_limit $corner [dict get $arrivals $low] [dict get $arrivals $high] [llength $ports] $mean]
    set failures {}
    if {$spread > $spread_limit} {
        set failures [list "earliest $low" "latest $high"]
    }
    report "${label}port spread" $figures $failures
    return [list $skew $spread [lindex $ports 0]]
}

if {[catch {measure ""} result]} {
    report measure "failed at $corner" [split $result "\n"]
    finish
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The clock buffer that drives one port register moves 300 um away, and the
# long wire to its registers must show as skew and as port spread.
if {$self_test} {
    set damage {
        set register [lindex $result 2]
        set clock_net [get_nets -of_objects $::clock_pins($register)]
        set driver [lindex [get_pins -of_objects $clock_net -filter "direction == output"] 0]
        set buffer [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
        lassign [$buffer getLocation] x y
        set distance [expr {300 * [[ord::get_db_block] getDbUnitsPerMicron]}]
        $buffer setPlacementStatus PLACED
        $buffer setLocation [expr {$x > $distance ? $x - $distance : $x + $distance}] $y
        estimate_parasitics -placement
    }
    if {[llength $result] < 3 || [catch $damage message]} {
        report self-test "no damage applied" [list [expr {[info exists message] ? $message : "no port register"}]]
        finish
    }
    puts "self-test: clock buffer [$buffer getName] moved 300 um"
    if {[catch {measure "damaged "} damaged] || [llength $damaged] < 2} {
        report self-test "damaged design not measured" [list $damaged]
        finish
    }

    # Only the self-test's own results count.
    set passed 0
    set failed 0
    lassign $result skew spread
    lassign $damaged damaged_skew damaged_spread
    set seen_skew   [expr {$damaged_skew > $skew_limit && $damaged_skew > $skew}]
    set seen_spread [expr {$damaged_spread ne "" && $damaged_spread > $spread_limit && $damaged_spread > $spread}]
    report "self-test skew" "over the limit seen: [expr {$seen_skew ? yes : no}]" \
        [expr {$seen_skew ? {} : {"damaged skew not over the limit"}}]
    report "self-test spread" "over the limit seen: [expr {$seen_spread ? yes : no}]" \
        [expr {$seen_spread ? {} : {"damaged spread not over the limit"}}]
}

finish
