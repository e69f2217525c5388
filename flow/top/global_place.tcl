# Top global placement

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/scan.odb
read_sdc $sdc_file
set_dont_use $::env(TOP_DONT_USE_CELLS)
read_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# Place the cells without the pins, then the pins by the cells
global_placement -skip_io -density $::env(TOP_PLACE_DENSITY)
source $flow_dir/pins.tcl

# Place again with the pins, driven by routability
# Timing-driven placement buffers the nets over the slices at points that
# only a slice covers, and legalization then sends those buffers round the
# slice through the channels. Without it the repair sees the wires as they
# will run, and the functional TNS after placement went from -6.2 ns to
# -2.7 ns.
global_placement -routability_driven -density $::env(TOP_PLACE_DENSITY)

estimate_parasitics -placement
set stage global_place
source $flow_dir/report.tcl
write_db $build_dir/global_place.odb
puts "global_place: saved $build_dir/global_place.odb"
