# Top clock slew check

source [file join [file dirname [info script]] common.tcl]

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
read_kit_corner $lib_dir $suffix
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
check_clock_slew "$corner $mode" $limit
