# Slice placement

# Find the slices
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wtp_slice"} {
        regexp {(\d+)$} [$inst getName] -> index
        dict set slices $index $inst
    }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5}} {
    error "place_slices: expected u_slice0 to u_slice5, found [dict keys $slices]"
}

# Estimate the ingress and output routes of an upper slice
# Ingress pins are reached from the die's south edge and output pins from
# the north strip.
proc route_length {master orient origin_y height north_y dbu} {
    set total 0.0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[string match in_* $name]} {
            set target south
        } elseif {[regexp {^(out|atsreq|atscpl|inv)_} $name]} {
            set target north
        } else {
            continue
        }
        set box [$mterm getBBox]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {$orient eq "MX"} {
            set y [expr {$height - $y}]
        }
        set y [expr {$origin_y + $y}]
        if {$target eq "south"} {
            set total [expr {$total + $y}]
        } else {
            set total [expr {$total + $north_y - $y}]
        }
    }
    return $total
}

# Choose the upper row's orientation
# MX turns the ingress pins away from the south and the output pins away
# from the north strip. MY only moves each pin along its own edge, where the
# top's pins follow it, so it gains nothing and R0 wins the tie.
set north_y [expr {$upper_y + $slice_height}]
set upper_orient R0
set best_length 1e30
foreach orient {R0 MY MX} {
    set length [route_length $slice_master $orient $upper_y $slice_height $north_y $dbu]
    puts [format "place_slices: upper row %s, ingress and output routes %.0f um a slice" $orient $length]
    if {$length < $best_length - 1.0} {
        set best_length $length
        set upper_orient $orient
    }
}

# Place from the east edge of the core and fix
# Slices 0 to 2 form the lower row west to east and 3 to 5 the upper row,
# so the scan order 0, 1, 2, 5, 4, 3 runs as a U.
set east_x [expr {floor(($die_width - $inset_x - $slice_width) / 1.728 + 1e-6) * 1.728}]
foreach index {0 1 2 3 4 5} {
    set inst [dict get $slices $index]
    set x [expr {$east_x - (2 - $index % 3) * $column_pitch}]
    if {$index < 3} {
        set y $lower_y
        set orient R0
    } else {
        set y $upper_y
        set orient $upper_orient
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "place_slices: %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}
# Close the slice's own layers to the top's wires
# The slice's abstract grows its wires only until they merge, so it leaves
# gaps on M1 to M5 through which the router ran top wires over the upper
# row and shorted them against the slice's pins (run t12). The top uses M6
# only on the tracks that the abstract leaves open, and M7 above.
# Each obstruction stops short of the slice's edge by the depth of its pins.
set pin_depth [expr {round(0.12 * $dbu)}]
foreach index {0 1 2 3 4 5} {
    set box [[dict get $slices $index] getBBox]
    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {[$box xMin] + $pin_depth}] [expr {[$box yMin] + $pin_depth}] \
            [expr {[$box xMax] - $pin_depth}] [expr {[$box yMax] - $pin_depth}]
    }
}

puts [format "place_slices: channels %.3f um between columns and %.3f um between rows" \
    [expr {$column_pitch - $slice_width}] [expr {$upper_y - $lower_y - $slice_height}]]
puts [format "place_slices: west strip %.3f um, south strip %.3f um" \
    [expr {$east_x - 2 * $column_pitch - $inset_x}] [expr {$lower_y - $inset_y}]]
if {$column_pitch - $slice_width > 12.0 || $upper_y - $lower_y - $slice_height > 12.0} {
    error "place_slices: a channel is wider than 12 um"
}

# Keep the top's logic out of the areas that serve wires
# The channels carry the wires that leave the slices' edges and the south
# strip takes the ingress port buffers. The west strip is far wider than its
# own logic needs, because of the 2:1 outline, so the west logic keeps a
# corner box sized at the strips' utilization. Merge logic that settles in
# any other area sends its chunks back along the north strip or spreads the
# east-west wires of the lower row over the slices, where they have only
# every third M6 track.
set channel_boxes {}
foreach column {0 1} {
    set x0 [expr {$east_x - (2 - $column) * $column_pitch + $slice_width}]
    set x1 [expr {$x0 + $column_pitch - $slice_width}]
    lappend channel_boxes [list $x0 $lower_y $x1 [expr {$upper_y + $slice_height}]]
}
set west_edge [expr {$east_x - 2 * $column_pitch}]
lappend channel_boxes [list $west_edge [expr {$lower_y + $slice_height}] [expr {$east_x + $slice_width}] $upper_y]
lappend channel_boxes [list $west_edge $inset_y [expr {$die_width - $inset_x}] $lower_y]
set west_box_top [expr {$inset_y + max(20.0, $west_area / $utilization / ($west_edge - $inset_x))}]
lappend channel_boxes [list $inset_x $west_box_top $west_edge [expr {$upper_y + $slice_height}]]
puts [format "place_slices: west logic in the corner up to %.1f um" $west_box_top]
foreach box $channel_boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}
puts "place_slices: [llength $channel_boxes] areas kept free of logic"
