# Top detailed route

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $::env(TOP_DONT_USE_CELLS)
source $platform/setRC.tcl

# Read the router's own settings
set extraction_options {}
if {[info exists ::env(TOP_ROUTE_HOOK)]} {
    source $::env(TOP_ROUTE_HOOK)
}

source $flow_dir/clipped_straps.tcl
source $flow_dir/side_pins.tcl

# Route on the tracks, M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed $::env(TOP_ROUTE_SEED) \
    -output_drc $build_dir/reports/detail_route_drc.rpt

# Save before extraction
# Extraction drops the router's metal patches, so the database is written
# first.
write_db $build_dir/routed.odb
write_def $build_dir/routed.def

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef
set stage routed
source $flow_dir/report.tcl
