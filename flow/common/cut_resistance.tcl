# Cut resistance for extraction

# OpenROAD's extraction takes each via's resistance from its cut layer, and
# the technology LEF gives the cut layers none, so every via would count as
# 0 ohm. Each cut layer takes the kit's value from the platform's RC
# settings, which give it in kohm a cut, as sign-off's extraction does.
proc set_cut_resistance {platform} {
    set input [open $platform/setRC.tcl]
    set text [read $input]
    close $input
    set tech [ord::get_db_tech]
    set count 0
    foreach {- layer kohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text] {
        [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        incr count
    }
    if {$count == 0} {
        error "set_cut_resistance: no via resistance in $platform/setRC.tcl"
    }
}
