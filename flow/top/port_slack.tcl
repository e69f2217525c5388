# Slice port slack on the global routes

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -global_routing
source $flow_dir/clock_arrival.tcl
source $flow_dir/clock_balance.tcl
report_slice_balance "global route"

# Report the worst setup path of each port group
proc report_group {label args} {
    set paths [find_timing_paths -path_delay max -corner slow {*}$args -group_path_count 1]
    if {![llength $paths]} {
        puts "port_slack: $label, no path"
        return
    }
    set path [lindex $paths 0]
    puts [format "port_slack: %-30s %8.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Group by row
# Slices 0 to 2 form the lower row, at the south pins; 3 to 5 the upper.
foreach {row slices} {lower {0 1 2} upper {3 4 5}} {
    set pins [concat {*}[lmap s $slices {get_pins u_slice$s/*}]]
    set ingress [concat {*}[lmap s $slices {get_pins u_slice$s/in_*}]]
    set ready [concat {*}[lmap s $slices {get_pins u_slice$s/in_ready}]]
    report_group "$row ingress" -from [get_ports in*] -to $ingress
    report_group "$row in_ready" -from $ready -to [all_outputs]
    report_group "$row slices to top registers" -from $pins -to [all_registers -data_pins]
    report_group "$row top registers to slices" -from [all_registers -clock_pins] -to $pins
}
report_group "top registers to registers" -from [all_registers -clock_pins] -to [all_registers -data_pins]
puts [format "port_slack: setup_wns %.1f ps, hold_wns %.1f ps" [worst_slack -max] [worst_slack -min]]
