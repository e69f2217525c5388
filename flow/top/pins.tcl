# Top pin placement

# Find the slices' columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wtp_slice"} {
        continue
    }
    regexp {(\d+)$} [$inst getName] -> index
    set box [$inst getBBox]
    dict set columns $index [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

# Put each ingress bus under its slice
# A column's south edge carries the buses of both its slices. The lower
# slice is reached straight up and the upper one over the lower slice on M7.
foreach index [dict keys $columns] {
    lassign [dict get $columns $index] left right
    set_io_pin_constraint -pin_names [get_ports in${index}_*] -region [format "bottom:%.3f-%.3f" $left $right]
}

# Put the TX stream over the middle column
# Every TX bit gathers from all six slices, so the merge stands at the
# middle and the outer columns' chunks each cross one column boundary.
lassign [dict get $columns 1] middle_left middle_right
set_io_pin_constraint -pin_names [get_ports tx_*] -region [format "top:%.3f-%.3f" $middle_left $middle_right]

# Put the ATS ports on both sides of the TX stream
# The ATS arbiter and the invalidation fan-out serve all six slices, so
# they stand by the middle too. Requests and completions take the west side
# and invalidations the east side, each within 60 um of the TX stream.
set ats_reach 60.0
set west_side [format "top:%.3f-%.3f" [expr {$middle_left - $ats_reach}] $middle_left]
set east_side [format "top:%.3f-%.3f" $middle_right [expr {$middle_right + $ats_reach}]]
set_io_pin_constraint -pin_names [get_ports {ats_req_* ats_cpl_*}] -region $west_side
set_io_pin_constraint -pin_names [get_ports {ats_inv_* ats_invcpl_*}] -region $east_side

# Put clk on the north edge over the column channel nearest the die's middle
# The clock trunk runs down that channel to the channel between the slice
# rows, and along the north strip, so that no slice's clk pin or top
# register lies more than about 500 um of trunk from the pin.
set die [$block getDieArea]
set die_middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set column_order [lsort -real -index 1 [lmap {index bounds} $columns {list $index [lindex $bounds 0]}]]
set channel_x ""
foreach left [lrange $column_order 0 end-1] right [lrange $column_order 1 end] {
    set x [expr {([lindex [dict get $columns [lindex $left 0]] 1] + [lindex $right 1]) / 2}]
    if {$channel_x eq "" || abs($x - $die_middle) < abs($channel_x - $die_middle)} {
        set channel_x $x
    }
}
place_pin -pin_name clk -layer M5 -location [list $channel_x [expr {double([$die yMax]) / $dbu}]] -force_to_die_boundary

# Register bus, JTAG, test, the register clock and resets on the west edge
set west_ports [get_ports {s_axil_* tck tms tdi tdo trst_n scan_en scan_in* scan_out* axil_aclk por_n rst_n axil_aresetn}]
set_io_pin_constraint -pin_names $west_ports -region left:*

# Spread the pins
# Packed pins funnel every wire of a bus through a few gcells at the die's
# edge, so each pin keeps a few tracks to its neighbours.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $::env(TOP_PIN_CORNER_AVOIDANCE) \
    -min_distance $::env(TOP_PIN_SPACING) -min_distance_in_tracks
