# Top clock slew check

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set db_file $::env(TOP_DB)
set spef_file $::env(SPEF_FILE)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set suffix [dict get {slow SS typical TT fast FF} $corner]
set_thread_count 4

set slice_lib $::env(SLICE_VIEWS)/wtp_slice_$corner.lib
foreach file [list $db_file $::env(SDC_FILE) $slice_lib] {
    if {![file readable $file]} {
        puts "clock slew $corner $mode: cannot read $file"
        exit 1
    }
}

# Read the cells of the corner and the slice's view
foreach flavour {R L SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${suffix}_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${suffix}_nldm_220123.lib
}
read_liberty $slice_lib

# Read the layout and its wires
# Without SPEF the wires are estimated from the global routes, which is the
# stand-in for a database that has not been extracted yet.
read_db $db_file
if {$spef_file ne ""} {
    if {![file readable $spef_file]} {
        puts "clock slew $corner $mode: cannot read $spef_file"
        exit 1
    }
    read_spef $spef_file
    set wires "extracted wires of [file tail $spef_file]"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
    set wires "wires estimated from the global routes"
}

# Record the clock-path slew limits as the constraints set them
rename set_max_transition constraints_set_max_transition
set clock_path_limits {}
proc set_max_transition {args} {
    global clock_path_limits
    if {"-clock_path" in $args} {
        set value [lsearch -inline -regexp [lrange $args 0 end-1] {^[0-9.eE+-]+$}]
        foreach clock [lindex $args end] {
            lappend clock_path_limits [get_name $clock] $value
        }
    }
    uplevel 1 [list constraints_set_max_transition {*}$args]
}

set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[llength $clock_path_limits] == 0} {
    puts "clock slew $corner $mode: the constraints set no clock-path slew limit"
    exit 1
}
set limit [tcl::mathfunc::min {*}[dict values $clock_path_limits]]
puts "clock slew $corner $mode: $wires, clock-path limits [join $clock_path_limits { }] ps"

# Read the slew at every pin of the clock network
# This takes in the tree's buffers, clock gates and delay buffers, the clock
# pins of the top's registers and latches, and the slices' clk pins. The
# strictest clock-path limit holds for every pin.
set count 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
    }
}

# Report the pins over the limit
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts [format "  %-70s %.1f ps" {*}$entry]
}
puts [format "clock slew %s %s: %d pins, worst %.1f ps at %s, %d over %s ps" \
    $corner $mode $count $worst $worst_pin [llength $over] $limit]
if {[llength $over] > 0 || $count == 0} {
    exit 1
}
