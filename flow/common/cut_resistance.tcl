# Cut resistance for extraction

# The technology LEF gives the cut layers no resistance, so extraction took
# every via as 0 ohm, while sign-off takes the kit's values: the top's
# crossings read up to 39 ps slower at sign-off than in the flow (run t36),
# and the flow's repairs worked on the faster figures. Each cut layer takes
# the kit's value from the platform's RC settings, which give it in kohm a
# cut.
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
