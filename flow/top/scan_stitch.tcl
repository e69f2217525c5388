# Top scan chain stitching

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/global_place.odb
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(TOP_SCAN_CHAINS)

# Find the lockup in front of each chain's first slice
# Timing-driven placement may have put buffers or inverter pairs behind the
# latch, so the driver is traced back through one-input cells.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set slice [$block findInst u_slice0]
set lockups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set inst [driver [[$slice findITerm "scan_in\[$chain\]"] getNet]]
    while {$inst ne "" && ![string match DLLx* [[$inst getMaster] getName]]} {
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            set inst ""
            break
        }
        set inst [driver [[lindex $inputs 0] getNet]]
    }
    if {$inst eq ""} {
        error "scan_stitch: no lockup latch drives u_slice0 scan_in\[$chain\]"
    }
    lappend lockups $inst
}

# Order the chains by the height of their entry
# The lockups stand by u_slice0's west edge, next to the scan_in pins.
proc centre {inst dbu} {
    set box [$inst getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                 [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
set chain_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chain_order [list $chain [lindex [centre [lindex $lockups $chain] $dbu] 1]]
}
set chain_order [lsort -real -index 1 $chain_order]

# Collect the scan flops with their clocks
set domain [dict create]
foreach clock {clk axil_aclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Give each flop its place on a Hilbert curve over the die
# Flops that are near on the curve are near on the die, so cutting the
# sorted list into equal runs gives compact segments, and each segment is
# stitched in curve order.
proc hilbert_index {size x y} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
set die [$block getDieArea]
set bin 4.0
set size 1
while {$size * $bin < max([$die dx], [$die dy]) / double($dbu)} {
    set size [expr {$size * 2}]
}
set measured {}
foreach inst $flops {
    lassign [centre $inst $dbu] x y
    lappend measured [list $inst [hilbert_index $size [expr {int($x / $bin)}] [expr {int($y / $bin)}]]]
}
set measured [lsort -integer -index 1 $measured]

# Cut the flops into segments of equal length
set total [llength $measured]
set segments {}
for {set segment 0} {$segment < $chain_count} {incr segment} {
    set first [expr {$segment * $total / $chain_count}]
    set last [expr {($segment + 1) * $total / $chain_count - 1}]
    lappend segments [lrange $measured $first $last]
}

# Connect an input pin to the net on an output pin
proc join_pins {block output input name} {
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $output connect $net
    }
    $input connect $net
}

# Stitch each segment in front of its lockup
# The register clock's flops come first, then a lockup latch on the
# register clock, then the core clock's flops, so a segment changes clock
# once at most and ends on the core clock like the slices.
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.txt w]
set lengths {}
foreach segment $segments entry $chain_order {
    set chain [lindex $entry 0]
    set end_lockup [lindex $lockups $chain]
    set register_flops {}
    set core_flops {}
    foreach item $segment {
        if {[dict get $domain [[lindex $item 0] getName]] eq "axil_aclk"} {
            lappend register_flops $item
        } else {
            lappend core_flops $item
        }
    }
    set order [lmap item [concat $register_flops $core_flops] {lindex $item 0}]

    set end_input [$end_lockup findITerm D]
    set entry_net [$end_input getNet]
    $end_input disconnect
    [[lindex $order 0] findITerm SI] connect $entry_net

    set inserted {}
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        set current [lindex $order $index]
        set previous_clock [dict get $domain [$previous getName]]
        set current_clock [dict get $domain [$current getName]]
        if {$previous_clock eq $current_clock} {
            join_pins $block [$previous findITerm QN] [$current findITerm SI] scan_link_${chain}_$index
            continue
        }
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_$chain]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        join_pins $block [$previous findITerm QN] [$latch findITerm D] scan_link_${chain}_$index
        set link [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$latch findITerm Q] connect $link
        [$current findITerm SI] connect $link
        lassign [centre $previous $dbu] x0 y0
        lassign [centre $current $dbu] x1 y1
        $latch setLocation [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]
        $latch setPlacementStatus PLACED
        lappend inserted "[$latch getName] ($previous_clock to $current_clock)"
    }
    join_pins $block [[lindex $order end] findITerm QN] $end_input scan_link_${chain}_end

    # Measure the stitched wire
    set wire 0.0
    lassign [centre [lindex $order 0] $dbu] x_last y_last
    foreach inst [concat [lrange $order 1 end] [list $end_lockup]] {
        lassign [centre $inst $dbu] x y
        set wire [expr {$wire + abs($x - $x_last) + abs($y - $y_last)}]
        set x_last $x
        set y_last $y
    }

    set length [llength $order]
    lappend lengths $length
    puts $report [format "chain %d: %d flops (%d on axil_aclk, %d on clk), %.0f um of stitched wire" \
        $chain $length [llength $register_flops] [llength $core_flops] $wire]
    puts $report "  lockups: [join [concat $inserted [list "[$end_lockup getName] (end of segment, clk)"]] {, }]"
    foreach inst $order {
        lassign [centre $inst $dbu] x y
        puts $report [format "  %s %s %.1f %.1f" [$inst getName] [dict get $domain [$inst getName]] $x $y]
    }
    puts [format "scan_stitch: chain %d, %d flops, %d lockups inserted, %.0f um" $chain $length [llength $inserted] $wire]
}

# Hold the lengths within 2%
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts $report [format "lengths %d to %d flops, spread %.2f%%" $shortest $longest $spread]
close $report
puts [format "scan_stitch: lengths %d to %d flops, spread %.2f%%" $shortest $longest $spread]
if {$spread > 2.0} {
    error "scan_stitch: chain lengths differ by more than 2%"
}

# Connect the new latches to the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $build_dir/stitched.odb
write_def $build_dir/stitched.def
puts "scan_stitch: saved $build_dir/stitched.odb"
