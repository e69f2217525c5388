# Top clock trunk of clk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer $::env(TOP_TRUNK_BUFFER)
set trunk_pitch [expr {$::env(TOP_TRUNK_PITCH) * $dbu}]

# Find the clk pin, the slices and the strips
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wtp_slice"} {
        lappend slices $inst
    }
}
set slices [lsort -command {apply {{a b} {
    set ba [$a getBBox]
    set bb [$b getBBox]
    expr {[$ba xMin] == [$bb xMin] ? [$ba yMin] - [$bb yMin] : [$ba xMin] - [$bb xMin]}
}}} $slices]
set lower_top [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMax}]]
set upper_bottom [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] yMin}]]
set slices_top [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] yMax}]]
set slices_left [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] xMin}]]
set channel_y [expr {($lower_top + $upper_bottom) / 2}]
set north_y [expr {($slices_top + [$core yMax]) / 2}]
set root_y [expr {[$core yMax] - round(1.0 * $dbu)}]

# Index the placed cells and the blockages by row
# The trunk's buffers go straight to free sites at their planned places.
set rows {}
set occupied {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_height [$box dy]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    foreach row $rows {
        lassign $row row_y x0 x1
        if {$row_y > [$box yMin] - $row_height && $row_y < [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
            dict lappend occupied $row_y [list [$box xMin] [$box xMax]]
        }
    }
}

# Find the free site nearest a point for a cell of one row
proc free_site {x y width} {
    global rows occupied
    set best ""
    set best_distance 1e30
    foreach row $rows {
        lassign $row row_y x0 x1 orient site
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_distance} {
            continue
        }
        set start [expr {$x0 + round(double(min(max($x - $width / 2, $x0), $x1 - $width) - $x0) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set candidate [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
            if {$candidate < $x0 || $candidate + $width > $x1} {
                continue
            }
            set distance [expr {$dy + abs($candidate + $width / 2 - $x)}]
            if {$distance >= $best_distance} {
                break
            }
            set free 1
            if {[dict exists $occupied $row_y]} {
                foreach span [dict get $occupied $row_y] {
                    if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
            }
            if {$free} {
                set best [list $candidate $row_y $orient]
                set best_distance $distance
                break
            }
        }
    }
    if {$best eq ""} {
        error "clock trunk: no free site near ($x, $y)"
    }
    return $best
}

# Place a clock buffer driven by a net and return its output net
proc add_clock_buffer {name master_name x y input} {
    global block occupied
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lassign [free_site $x $y [$master getWidth]] site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    dict lappend occupied $site_y [list $site_x [expr {$site_x + [$master getWidth]}]]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Run a chain of buffers from a net through each point in turn
# Points further apart than the pitch get repeaters evenly between them.
proc add_clock_chain {name input x0 y0 points master} {
    global trunk_pitch
    set net $input
    set step 0
    foreach {x y} $points {
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        set count [expr {int(ceil(double($length) / $trunk_pitch))}]
        for {set i 1} {$i <= $count} {incr i} {
            set xi [expr {$x0 + ($x - $x0) * $i / $count}]
            set yi [expr {$y0 + ($y - $y0) * $i / $count}]
            set net [add_clock_buffer ${name}_$step $master $xi $yi $net]
            incr step
        }
        set x0 $x
        set y0 $y
    }
    return $net
}

# Take the sinks off the clk net
set sinks {}
foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}

# Drive the slice trunk and the north spine from the root
# The root stands in the north strip below the pin. One branch runs down the
# column channel under the pin to the channel between the slice rows, where
# the slice columns branch off, and the other along the north strip.
set root_net [add_clock_buffer clk_root $::env(TOP_TRUNK_ROOT_BUFFER) $pin_x $root_y $clock_net]
set upper_pins [lmap slice $slices {
    if {[[$slice getBBox] yMin] < $channel_y} continue
    lindex [[$slice findITerm clk] getAvgXY] 2
}]
set upper_pin_y [lindex $upper_pins 0]
set lower_pin_y [lindex [[[lindex $slices 0] findITerm clk] getAvgXY] 2]
set north_bottom [expr {$slices_top + round(2.0 * $dbu)}]
set centre_net [add_clock_chain clk_trunk $root_net $pin_x $root_y \
    [list $pin_x $north_bottom $pin_x $upper_pin_y $pin_x $channel_y] $trunk_buffer]

# Branch to each slice column along the channel between the rows
# Each column's wire has a driver of its own at the centre. With one buffer
# driving all three, the far end of the first column's read 72 ps of slew
# at SS (run t109).
# Each column's node stands west of its slices' clk pins, and a final buffer
# beside each pin drives it alone, so that each slice can be delayed alone.
# The node drives the slices' buffers and one buffer beside it, which feeds
# the top's registers near the column, so that the long wires to the slices'
# pins carry little else.
set offset [expr {round($::env(TOP_TRUNK_PIN_OFFSET) * $dbu)}]
set column_nodes {}
set column_sides {}
set tap_anchors {}
foreach slice $slices {
    lassign [[$slice findITerm clk] getAvgXY] ok x y
    set node_x [expr {$x - $offset}]
    if {![dict exists $column_nodes $node_x]} {
        set index [dict size $column_nodes]
        set drive [add_clock_buffer clk_column${index}_drive $trunk_buffer $pin_x $channel_y $centre_net]
        set net [add_clock_chain clk_column$index $drive $pin_x $channel_y [list $node_x $channel_y] $trunk_buffer]
        dict set column_nodes $node_x $net
        set side [add_clock_buffer clk_column${index}_side $trunk_buffer $node_x $channel_y $net]
        dict set column_sides $node_x $side
        lappend tap_anchors [list $side $node_x $channel_y]
    }
    set net [add_clock_buffer clk_[$slice getName] $trunk_buffer $node_x $y [dict get $column_nodes $node_x]]
    [$slice findITerm clk] connect $net
}

# Run the north spine both ways from a head beside the root
# The root then drives two short wires, so that the slice trunk starts with
# a sharp edge. The spine keeps the default rule in the crowded north strip,
# so it steps at half the trunk's pitch.
set head_net [add_clock_buffer clk_spine $trunk_buffer $pin_x $north_y $root_net]
set spine_nets [list [list $head_net $pin_x]]
set spine_pitch [expr {$::env(TOP_TRUNK_SPINE_PITCH) * $dbu}]
foreach direction {-1 1} {
    set net $head_net
    set index 0
    for {set x [expr {$pin_x + $direction * $spine_pitch}]} \
        {$x > [$core xMin] + $spine_pitch / 2 && $x < [$core xMax] - $spine_pitch / 2} \
        {set x [expr {$x + $direction * $spine_pitch}]} {
        set side [expr {$direction < 0 ? "west" : "east"}]
        set net [add_clock_buffer clk_spine_${side}$index $trunk_buffer $x $north_y $net]
        incr index
        if {$index % $::env(TOP_TRUNK_TAP_STEP) == 0} {
            lappend spine_nets [list $net $x]
        }
    }
}
foreach node $spine_nets {
    lassign $node net x
    lappend tap_anchors [list $net $x $north_y]
}

# Reach the south strip and the west logic from the slice columns
# These anchors hang below each column node, through the window beside the
# lower slice's clk pin, and reach the south strip straight down, clear of
# the ingress wires along it.
set south_y [expr {([$core yMin] + [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMin}]]) / 2}]
set west_x [expr {([$core xMin] + $slices_left) / 2}]
set index 0
dict for {node_x net} $column_sides {
    set anchor_x [expr {$node_x < $slices_left + $trunk_pitch ? $west_x : $node_x}]
    lappend tap_anchors [list "south $index $net $node_x" $anchor_x $south_y]
    incr index
}

# Gather the top's sinks by their nearest anchor
set groups {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "wtp_slice"} {
        continue
    }
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach anchor $tap_anchors {
        lassign $anchor key ax ay
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $anchor
            set best_distance $distance
        }
    }
    dict lappend groups $best $iterm
}

# Put a tap at the middle of each group and connect its sinks
# A south anchor is fed by a chain from its column node, a tap further than
# a pitch from its anchor gets repeaters on the way, and the tree builder
# grows each tap's leaf tree afterwards.
set tap_nets {}
set tap_index 0
dict for {anchor members} $groups {
    lassign $anchor key ax ay
    set xs [lmap iterm $members {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $members {lindex [$iterm getAvgXY] 2}]
    set tap_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set tap_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {[lindex $key 0] eq "south"} {
        lassign $key - - feeder node_x
        set net [add_clock_chain clk_south$tap_index $feeder $node_x $channel_y \
            [list $node_x $lower_pin_y $ax $lower_pin_y $ax $ay] $trunk_buffer]
    } else {
        set net $key
    }
    set length [expr {abs($tap_x - $ax) + abs($tap_y - $ay)}]
    set count [expr {int(ceil(double($length) / $trunk_pitch)) - 1}]
    for {set step 1} {$step <= $count} {incr step} {
        set net [add_clock_buffer clk_feed${tap_index}_$step $trunk_buffer [expr {$ax + ($tap_x - $ax) * $step / ($count + 1)}] \
            [expr {$ay + ($tap_y - $ay) * $step / ($count + 1)}] $net]
    }
    set tap_net [add_clock_buffer clk_tap$tap_index $::env(TOP_TRUNK_TAP_BUFFER) $tap_x $tap_y $net]
    foreach iterm $members {
        $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    puts [format "clock trunk: tap %d at (%.1f, %.1f) um with %d sinks" $tap_index \
        [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}] [llength $members]]
    incr tap_index
}

# Route the trunk and the slices' branches wide
# The kit's width tables allow five times the least width, and a double
# width was routed at the least one (run t82). The spine, the branches to
# the south strip and the feeds to the taps keep the default rule, and the
# tap nets are left to the tree builder.
set width_option [expr {[llength $::env(TOP_TRUNK_WIDTH)] ? [list -width $::env(TOP_TRUNK_WIDTH)] : {}}]
create_ndr -name clock_trunk {*}$width_option -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net [$block getNets] {
    if {[regexp {^clknet_clk_(root|trunk|column|u_slice)} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

puts "clock trunk: [llength $tap_nets] taps, [llength $slices] slice branches"
