# Layout report of a level

set level $::env(LAYOUT_LEVEL)
set db_file $::env(LAYOUT_DB)
set start_file $::env(LAYOUT_START)
set chain_file $::env(LAYOUT_CHAINS)
set slice_chain_file [expr {[info exists ::env(LAYOUT_SLICE_CHAINS)] ? $::env(LAYOUT_SLICE_CHAINS) : ""}]
set report_file $::env(LAYOUT_REPORT)
set_thread_count 4

# Targets
set target_utilization $::env(LAYOUT_UTILIZATION)
set utilization_tolerance $::env(LAYOUT_UTILIZATION_TOLERANCE)
set max_channel $::env(LAYOUT_MAX_CHANNEL)
set area_gap $::env(LAYOUT_AREA_GAP)
set max_slvt $::env(LAYOUT_MAX_SLVT)
set chain_count $::env(LAYOUT_CHAIN_COUNT)
set max_chain_spread $::env(LAYOUT_MAX_CHAIN_SPREAD)
set scan_flop_master SDFH*

set checks 0
set failures 0
set lines {}

proc check {passed message} {
    global checks failures
    incr checks
    if {$passed} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

proc note {line} {
    global lines
    lappend lines $line
}

proc finish {} {
    global checks failures level lines report_file db_file
    if {$failures == 0} {
        set result "layout-report $level: PASS ($checks checks)"
    } else {
        set result "layout-report $level: FAIL ($failures of $checks checks)"
    }
    file mkdir [file dirname $report_file]
    set stream [open $report_file w]
    puts $stream "layout report $level"
    puts $stream "database $db_file"
    puts $stream [join $lines "\n"]
    puts $stream $result
    close $stream
    puts "layout-report $level: report in $report_file"
    puts $result
    exit [expr {$failures == 0 ? 0 : 1}]
}

# Read the inputs
set inputs [list $db_file $start_file $chain_file]
if {$slice_chain_file ne ""} {
    lappend inputs $slice_chain_file
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "layout-report $level: cannot read $file"
        puts "layout-report $level: FAIL (no input)"
        exit 1
    }
}
puts "layout-report $level: $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Sort the instances
set macros {}
set cells 0
set slvt 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match $scan_flop_master $name]} {
        incr scan_flops
    }
}

# Start utilization
puts "start utilization"
set start [dict create]
set stream [open $start_file]
foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 2} {
        dict set start {*}$line
    }
}
close $stream
foreach name {netlist_cells netlist_cell_area netlist_macro_area floorplan_cells floorplan_cell_area core_box core_area utilization cell_share outside unknown_masters} {
    if {![dict exists $start $name]} {
        puts "layout-report $level: $name missing from $start_file"
        puts "layout-report $level: FAIL (no input)"
        exit 1
    }
}
set utilization [dict get $start utilization]
set start_line [format "start_utilization %.1f%% (cells %.1f um2 with scan, macros %.1f um2, core %.1f um2, standard cells %.1f%% of the core, %.1f%% outside the macros)" \
    $utilization [dict get $start netlist_cell_area] [dict get $start netlist_macro_area] [dict get $start core_area] \
    [dict get $start cell_share] [dict get $start outside]]
note $start_line
check [expr {[dict get $start unknown_masters] == 0 && [dict get $start netlist_cells] > 0}] \
    "synthesized netlist of [dict get $start netlist_cells] cells, [dict get $start unknown_masters] masters unknown"
check [expr {[dict get $start netlist_cells] == [dict get $start floorplan_cells]
        && abs([dict get $start netlist_cell_area] - [dict get $start floorplan_cell_area]) < 0.01}] \
    [format "floorplan holds the synthesized netlist: %d and %d cells, %.1f and %.1f um2" \
        [dict get $start netlist_cells] [dict get $start floorplan_cells] \
        [dict get $start netlist_cell_area] [dict get $start floorplan_cell_area]]
set core [$block getCoreArea]
set final_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
check [expr {[dict get $start core_box] eq $final_core}] \
    [format "floorplan core (%s) is the final core (%s)" [join [lmap value [dict get $start core_box] {format %.3f [microns $value]}]] \
        [join [lmap value $final_core {format %.3f [microns $value]}]]]
if {$target_utilization ne ""} {
    check [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "utilization at the start %.1f%%, target %s%% +- %s" $utilization $target_utilization $utilization_tolerance]
} else {
    puts [format "  utilization at the start %.1f%%, no target at this level" $utilization]
}

# Channels
# Each side of a macro faces the nearest macro whose extent overlaps it
# across, or else the core edge. The gap between the two placement boxes,
# halos not counted, is taken over the length they share. A gap of at least
# the area width is a placement area, such as the top's strips or the
# slice's logic beside its write buffer, and is listed but not held to the
# channel limit; a narrower gap is a channel.
puts "channels"
lassign $final_core cx0 cy0 cx1 cy1
set gaps [dict create]
foreach inst $macros {
    lassign [inst_box $inst] x0 y0 x1 y1
    foreach side {west east south north} {
        switch $side {
            west  { set gap [expr {$x0 - $cx0}]; set shared [expr {$y1 - $y0}] }
            east  { set gap [expr {$cx1 - $x1}]; set shared [expr {$y1 - $y0}] }
            south { set gap [expr {$y0 - $cy0}]; set shared [expr {$x1 - $x0}] }
            north { set gap [expr {$cy1 - $y1}]; set shared [expr {$x1 - $x0}] }
        }
        set facing "the core edge"
        foreach other $macros {
            if {$other eq $inst} continue
            lassign [inst_box $other] ox0 oy0 ox1 oy1
            set across_y [expr {min($y1, $oy1) - max($y0, $oy0)}]
            set across_x [expr {min($x1, $ox1) - max($x0, $ox0)}]
            switch $side {
                west  { set distance [expr {$across_y > 0 && $ox1 <= $x0 ? $x0 - $ox1 : ""}]; set overlap $across_y }
                east  { set distance [expr {$across_y > 0 && $ox0 >= $x1 ? $ox0 - $x1 : ""}]; set overlap $across_y }
                south { set distance [expr {$across_x > 0 && $oy1 <= $y0 ? $y0 - $oy1 : ""}]; set overlap $across_x }
                north { set distance [expr {$across_x > 0 && $oy0 >= $y1 ? $oy0 - $y1 : ""}]; set overlap $across_x }
            }
            if {$distance ne "" && $distance < $gap} {
                set gap $distance
                set shared $overlap
                set facing [$other getName]
            }
        }
        # Count a gap between two macros once
        if {$facing eq "the core edge"} {
            set names [list [$inst getName] "the $side core edge"]
        } else {
            set names [lsort [list [$inst getName] $facing]]
        }
        dict set gaps $names [list $gap $shared $side]
    }
}

set channels {}
set areas {}
set abutted 0
dict for {names entry} $gaps {
    lassign $entry gap shared side
    lassign $names first second
    if {$gap <= 0} {
        incr abutted
        continue
    }
    set text [format "%.3f um between %s and %s over %.3f um" [microns $gap] $first $second [microns $shared]]
    if {[microns $gap] < $area_gap} {
        lappend channels [list [microns $gap] $text]
    } else {
        lappend areas [list [microns $gap] $text]
    }
}
set channels [lsort -real -decreasing -index 0 $channels]
set areas [lsort -real -decreasing -index 0 $areas]
foreach entry $channels {
    puts "        channel [lindex $entry 1]"
}
foreach entry $areas {
    puts "        area    [lindex $entry 1]"
}
puts "        $abutted sides abut another macro or the core edge"
check [expr {[llength $macros] > 0}] "[llength $macros] macros in the core"
if {[llength $channels] > 0} {
    lassign [lindex $channels 0] widest text
    note "widest_channel $text"
    check [expr {$widest <= $max_channel}] [format "widest channel %.3f um, at most %s um" $widest $max_channel]
} else {
    note "widest_channel none, every macro side abuts or faces a placement area"
    check 1 "no channel between the macros or to the core edge wider than 0"
}
if {[llength $areas] > 0} {
    note "widest_area [lindex $areas 0 1]"
}

# SLVT share
puts "threshold flavours"
set slvt_share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
note [format "slvt_share %.1f%% (%d of %d standard cells)" $slvt_share $slvt $cells]
check [expr {$cells > 0 && $slvt_share <= $max_slvt}] \
    [format "SLVT cells %d of %d, %.1f%%, at most %s%%" $slvt $cells $slvt_share $max_slvt]

# Read chain lengths from a chain report
# The stitch reports give each chain's flops, the slice's as scan flops, the
# top's as its own segment. A report traced through the slices gives the top
# segment and the whole chain's shifts.
proc read_chains {file} {
    set chains [dict create]
    set shifts [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^chain (\d+): (?:scan_in\[\d+\] -> )?(\d+) (?:scan )?flops} $line -> chain length]} {
            dict set chains $chain $length
        } elseif {[regexp {^chain (\d+): (\d+) shifts, .*top segment (\d+) flops} $line -> chain shift length]} {
            dict set chains $chain $length
            dict set shifts $chain $shift
        }
    }
    close $stream
    return [list $chains $shifts]
}

proc spread {lengths} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    return [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
}

# Check a set of chains for count and spread
proc check_chains {what chains} {
    global chain_count max_chain_spread
    set expected {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend expected $chain
    }
    set numbers [lsort -integer [dict keys $chains]]
    check [expr {$numbers eq $expected}] "$what: chains [join $numbers {, }], expected 0 to [expr {$chain_count - 1}]"
    if {[dict size $chains] == 0} {
        return
    }
    set lengths [dict values $chains]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set value [spread $lengths]
    note [format "%s %d chains, %d to %d, spread %.2f%%" [string map {" " _} $what] [dict size $chains] $shortest $longest $value]
    check [expr {$value <= $max_chain_spread}] \
        [format "%s: lengths %d to %d differ by %.2f%%, at most %s%%" $what $shortest $longest $value $max_chain_spread]
}

# Scan chains
puts "scan chains"
lassign [read_chains $chain_file] chains shifts
set total 0
foreach length [dict values $chains] {
    incr total $length
}
if {$slice_chain_file eq ""} {
    check_chains "slice chains" $chains
    check [expr {$total == $scan_flops}] "chain report's $total flops against $scan_flops scan flops in the database"
} else {
    # Add chain k of every slice to each segment
    set slice_chains [lindex [read_chains $slice_chain_file] 0]
    set slices [llength $macros]
    check_chains "top segments" $chains
    check [expr {$total == $scan_flops}] "segment report's $total flops against $scan_flops scan flops of the top in the database"
    set full [dict create]
    dict for {chain length} $chains {
        if {[dict exists $slice_chains $chain]} {
            dict set full $chain [expr {$length + $slices * [dict get $slice_chains $chain]}]
        }
    }
    check [expr {[dict size $full] == [dict size $chains]}] \
        "slice chain lengths found for [dict size $full] of [dict size $chains] segments in $slice_chain_file"
    dict for {chain length} [lsort -stride 2 -integer -index 0 $full] {
        set traced [expr {[dict exists $shifts $chain] ? ", [dict get $shifts $chain] shifts in the report" : ""}]
        puts [format "        chain %d: %d top flops and %d x %d slice flops, %d in all%s" $chain [dict get $chains $chain] \
            $slices [dict get $slice_chains $chain] $length $traced]
    }
    if {[dict size $shifts] == [dict size $chains] && [dict size $shifts] > 0} {
        check_chains "top chains as traced" $shifts
    } else {
        check_chains "top chains" $full
    }
}

finish
