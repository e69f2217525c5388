# Top scan chain stitching

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/global_place.odb
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(TOP_SCAN_CHAINS)

# Find the end of each chain
# The RTL enters each chain through a lockup latch in front of u_slice0 and
# leaves it at the last slice's scan_out. The top's segment goes behind that
# last slice, ahead of the scan_out port, so the latch keeps the RTL's input
# and every slice pin keeps its net: the stitch then touches only SI pins and
# scan_out ports, which functional mode does not see.
set last_slice [$block findInst $::env(TOP_SCAN_LAST_SLICE)]
if {$last_slice eq "NULL"} {
    error "scan_stitch: no instance $::env(TOP_SCAN_LAST_SLICE)"
}
set exits {}
set exit_ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set exit [$last_slice findITerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $exit eq "NULL" || [$port getNet] ne [$exit getNet]} {
        error "scan_stitch: scan_out\[$chain\] is not driven by [$last_slice getName]/scan_out\[$chain\]"
    }
    lappend exits $exit
    lappend exit_ports $port
}

# Give each cell and port its centre
proc centre {object dbu} {
    set box [$object getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                 [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Order the chains by the height of their scan_out port
# The ports stand on the west edge, and the segments are cut from the curve
# below in that order.
set chain_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chain_order [list $chain [lindex [centre [lindex $exit_ports $chain] $dbu] 1]]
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

# Stitch each segment between the last slice and its scan_out port
# The register clock's flops come first, then a lockup latch on the register
# clock, then the core clock's flops, so a segment changes clock once at most
# and ends on the core clock. The last slice's chain leaves through a lockup
# latch that passes while clk is low, so the first flop may be on either
# clock. Each segment runs in curve order or against it, whichever starts
# nearer the slice's pin and ends nearer the port. No synchroniser ends a
# segment, where it would drive the port.
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.txt w]
set lengths {}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
foreach segment $segments entry $chain_order {
    set chain [lindex $entry 0]
    set exit [lindex $exits $chain]
    set port [lindex $exit_ports $chain]
    set register_flops {}
    set core_flops {}
    foreach item $segment {
        if {[dict get $domain [[lindex $item 0] getName]] eq "axil_aclk"} {
            lappend register_flops [lindex $item 0]
        } else {
            lappend core_flops [lindex $item 0]
        }
    }
    set exit_xy [centre $exit $dbu]
    set port_xy [centre $port $dbu]
    set forward [concat $register_flops $core_flops]
    set backward [concat [lreverse $register_flops] [lreverse $core_flops]]
    set order $forward
    set best 1e30
    foreach candidate [list $forward $backward] {
        set cost [expr {[distance $exit_xy [centre [lindex $candidate 0] $dbu]] + \
                        [distance [centre [lindex $candidate end] $dbu] $port_xy]}]
        if {$cost < $best} {
            set best $cost
            set order $candidate
        }
    }
    if {[string match *sync* [[lindex $order end] getName]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set inst [lindex $order $index]
            if {[dict get $domain [$inst getName]] eq "clk" && ![string match *sync* [$inst getName]]} {
                set order [concat [lreplace $order $index $index] [list $inst]]
                break
            }
        }
    }

    # Hang the first flop on the slice's exit and the port on the last flop
    set exit_net [odb::dbNet_create $block scan_exit_$chain]
    $exit disconnect
    $exit connect $exit_net
    [[lindex $order 0] findITerm SI] connect $exit_net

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
    set port_net [$port getNet]
    $port disconnect
    set last_output [[lindex $order end] findITerm QN]
    if {[$last_output getNet] eq "NULL"} {
        $last_output connect $port_net
    } else {
        $port connect [$last_output getNet]
        odb::dbNet_destroy $port_net
    }

    # Measure the stitched wire
    set wire 0.0
    set last_xy $exit_xy
    foreach inst $order {
        set xy [centre $inst $dbu]
        set wire [expr {$wire + [distance $last_xy $xy]}]
        set last_xy $xy
    }
    set wire [expr {$wire + [distance $last_xy $port_xy]}]

    set length [llength $order]
    lappend lengths $length
    puts $report [format "chain %d: %d flops (%d on axil_aclk, %d on clk), %.0f um of stitched wire" \
        $chain $length [llength $register_flops] [llength $core_flops] $wire]
    puts $report "  from [$last_slice getName]/scan_out\[$chain\] to scan_out\[$chain\]"
    puts $report "  lockups: [join [concat $inserted] {, }]"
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
