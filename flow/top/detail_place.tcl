# Top detailed placement

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/shift_hold.odb
read_sdc $sdc_file
set_dont_use $::env(TOP_DONT_USE_CELLS)
read_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# Legalize and improve
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set stage placed
source $flow_dir/report.tcl
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
puts "detail_place: saved $build_dir/placed.odb"
