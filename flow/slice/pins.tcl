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
