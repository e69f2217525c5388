# Take the rows out of the channels between the columns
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
# rows within a window of its clk pin in the channel west of it, for the
# buffers that drive and balance its clock. Taps go with their rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wtp_slice"} {
        lappend slices $inst
    }
}
set window [expr {round($::env(TOP_CLOCK_PIN_WINDOW) * $dbu)}]

# Find the column channels and the height of the clk pin east of each
set channels {}
foreach left $slices {
    set left_box [$left getBBox]
    foreach right $slices {
        set right_box [$right getBBox]
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        if {$gap <= 0 || $gap > round(12.0 * $dbu) || [$right_box yMin] != [$left_box yMin]} {
            continue
        }
        set clock_y [lindex [[$right findITerm clk] getAvgXY] 2]
        lappend channels [list [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax] $clock_y]
    }
}

# Remove each row in a column channel, outside the windows, with its taps
set removed_rows 0
set removed_cells 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1 clock_y
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || $y < $y0 || $y > $y1 || abs($y - $clock_y) <= $window} {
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
puts "channel_rows: [llength $channels] column channels, $removed_rows rows and $removed_cells taps removed"
