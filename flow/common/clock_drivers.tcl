# Clock drivers of slow clock pins

# {driver {master faster pin slew cell}} for each driver of a clock pin whose slew
# at the session's corner is above target, where the driver has a faster
# flavour: the SLVT cell of the same size has the same layout and drives
# harder, so the wires stay as routed.
proc slow_clock_drivers {target} {
    set found [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew <= $target} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]} continue
            set name [get_full_name $cell]
            if {[dict exists $found $name]} continue
            dict set found $name [list $master $faster [get_full_name $pin] $slew $cell]
        }
    }
    return $found
}
