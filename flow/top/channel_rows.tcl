# Take the rows out of the channels between the columns, and close a band of
# the west strip beside the slices
# Legalization moves a buffer that a repair dropped over a slice to the
# nearest free row. Beside a slice's east or west half that was the channel
# between two columns, and the wires from there to the slice's pins then ran
# along the channel between the rows, which held three quarters of the
# global route's overflow in run t14. With no rows in the column channels,
# such buffers move north or south, in line with their wires, and detailed
# routing left 12 violations where it had left 4,629 (run t15). The channel
# between the slice rows keeps its rows: without them the repair's buffers
# for the lower row's outputs went to the strips, up to 150 um from their
# wires, and placement missed setup by 906 ps (run t17). Each slice keeps
# rows within a window of its clk pin, in the channel or band west of it,
# for the buffers that drive and balance its clock. These windows drew 1,075
# of the repair's buffers (run t19), but without them the south strip
# overflowed, its buffers went up to 115 um away into the west strip, and
# placement missed setup by 218 ps (run t20). Taps go with their rows.
#
# The west strip is as tall as the slice rows and holds little logic, so
# buffers over the west half of the west column went there, and the upper
# row's ingress then ran west along the south strip, up the west strip and
# east along the row channel (run t18: in3_data[74], 218 ps from the port to
# the pin). A band of the west strip beside the slices, above the west
# logic's corner, is closed by placement blockages, apart from the windows.
# It is wider than half a slice row, so a buffer over the slice is nearer to
# the strips north or south of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wtp_slice"} {
        lappend slices $inst
    }
}
set limit [expr {round(12.0 * $dbu)}]
set window [expr {round($::env(TOP_CLOCK_PIN_WINDOW) * $dbu)}]

# Find the column channels, each with the height of the clk pin east of it,
# and the slices with no column west of them
set channels {}
set west_slices {}
foreach right $slices {
    set right_box [$right getBBox]
    set west_neighbour 0
    foreach left $slices {
        set left_box [$left getBBox]
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        if {$gap > 0 && $gap <= $limit && [$right_box yMin] == [$left_box yMin]} {
            set clock_y [lindex [[$right findITerm clk] getAvgXY] 2]
            lappend channels [list [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax] $clock_y]
            set west_neighbour 1
        }
    }
    if {!$west_neighbour} {
        lappend west_slices $right
    }
}

# Remove each row in a column channel, outside the windows, with its taps
set removed_rows 0
set removed_cells 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1 clock_y
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1 ||
            abs($y - $clock_y) <= $window} {
            continue
        }
        foreach inst [$block getInsts] {
            set inst_box [$inst getBBox]
            if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] &&
                [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
                odb::dbInst_destroy $inst
                incr removed_cells
            }
        }
        odb::dbRow_destroy $row
        incr removed_rows
        break
    }
}

# Close the west band beside the west column, outside the windows, without
# its taps
set band [expr {round($::env(TOP_WEST_BAND) * $dbu)}]
set band_boxes {}
foreach slice $west_slices {
    set box [$slice getBBox]
    set clock_y [lindex [[$slice findITerm clk] getAvgXY] 2]
    set y_bottom [expr {max([$box yMin], round($west_box_top * $dbu))}]
    foreach {y0 y1} [list $y_bottom [expr {$clock_y - $window}] [expr {$clock_y + $window}] [$box yMax]] {
        if {$y1 > $y0} {
            lappend band_boxes [list [expr {[$box xMin] - $band}] $y0 [$box xMin] $y1]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set inst_box [$inst getBBox]
    foreach area $band_boxes {
        lassign $area x0 y0 x1 y1
        if {[$inst_box xMax] > $x0 && [$inst_box xMin] < $x1 && [$inst_box yMax] > $y0 && [$inst_box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr removed_cells
            break
        }
    }
}
foreach area $band_boxes {
    odb::dbBlockage_create $block {*}$area
}
puts "channel_rows: [llength $channels] column channels, $removed_rows rows removed, [llength $band_boxes] boxes of the west band closed, $removed_cells taps removed"
