# Slice pin placement

# Collect the ports by interface
set ingress_pins {}
set north_pins {}
set west_pins {}
set east_pins {}
foreach port [get_ports *] {
    set name [get_name $port]
    switch -glob $name {
        in_* { lappend ingress_pins $name }
        out_* - atsreq_* - atscpl_* - inv_* { lappend north_pins $name }
        scan_out* { lappend east_pins $name }
        default { lappend west_pins $name }
    }
}

# Find the gap between the south SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ingress_left [[$block getCoreArea] xMin]
set ingress_right [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    if {[$box xMin] == [[$block getCoreArea] xMin]} {
        set ingress_left [$box xMax]
    } else {
        set ingress_right [$box xMin]
    }
}
set ingress_left [expr {double($ingress_left) / $dbu + $::env(MACRO_HALO)}]
set ingress_right [expr {double($ingress_right) / $dbu - $::env(MACRO_HALO)}]

# Keep the ingress between the south SRAMs
# The ingress register sits right at these pins, above the compare logic.
set_io_pin_constraint -pin_names $ingress_pins -region bottom:$ingress_left-$ingress_right
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $::env(PIN_CORNER_AVOIDANCE)

# Spread the scan outputs
# Placed on adjacent tracks, the top's vias down to these pins came closer
# than the V4 spacing, so they stand ten tracks apart.
set scan_pitch [expr {10 * 0.048}]
set index 0
foreach name [lsort -dictionary $east_pins] {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$index == 0} {
        set top_center [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
        set x_center [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
    place_pin -pin_name $name -layer M4 -location [list $x_center [expr {$top_center - $index * $scan_pitch}]] \
        -pin_size [list $width $height]
    incr index
}
