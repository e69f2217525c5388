# Slice global placement

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/scan.odb
read_sdc $sdc_file
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Place the cells without the pins, then the pins by the cells
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $flow_dir/pins.tcl

# Place again with the pins, driven by timing
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
set stage global_place
source $flow_dir/report.tcl
write_db $build_dir/global_place.odb
