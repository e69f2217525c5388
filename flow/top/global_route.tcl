# Top global route

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/clock_shift_hold.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $::env(TOP_DONT_USE_CELLS)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Route on the grid
# M8 and M9 carry the supply alone. Over the slices the abstract leaves M7
# and every third M6 track open, so the upper row's ingress crosses the
# lower row there.
set_global_routing_layer_adjustment M2-M7 $::env(TOP_ROUTING_ADJUSTMENT)
global_route -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global_route: setup_wns %.1f ps, setup_tns %.1f ps before repair" [worst_slack -max] [total_negative_slack -max]]

# Read the router's own repair settings
if {[info exists ::env(TOP_REPAIR_HOOK)]} {
    source $::env(TOP_REPAIR_HOOK)
}
if {[info exists ::env(TOP_ROUTE_HOOK)]} {
    source $::env(TOP_ROUTE_HOOK)
}

# Repair on the routes
# The placement estimate prices the north strip's long east-west wires too
# low, and its repair left small drivers on them. Resizing on the routes'
# parasitics closes these paths, so setup is repaired here once more.
global_route -start_incremental
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_CLOCK_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# Check antennas
# The kit's technology LEF states no antenna rules and its library has no
# diode, so this finds nothing to repair, and the check stands as a record.
check_antennas

estimate_parasitics -global_routing
set stage global_route
source $flow_dir/report.tcl
write_db $build_dir/global_route.odb
puts "global_route: saved $build_dir/global_route.odb"
