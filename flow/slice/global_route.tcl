# Slice global route

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/clock_tree.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Route on the grid
# The reserved M6 tracks are obstructions of the floorplan, so the router
# counts only the two tracks in three that the slice owns.
set_global_routing_layer_adjustment M2-M6 $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
