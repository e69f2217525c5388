# Top repair

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/stitched.odb
read_sdc $sdc_file
set_dont_use $::env(TOP_DONT_USE_CELLS)
read_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Read the router's own repair settings
if {[info exists ::env(TOP_REPAIR_HOOK)]} {
    source $::env(TOP_REPAIR_HOOK)
}

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, load and fanout
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)

# Legalize before timing repair
# Buffers that the repair drops on a wire over a slice are only legal at the
# slice's edge, so setup is repaired on a legal placement.
detailed_placement
estimate_parasitics -placement

# Repair setup on ideal clocks
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement

set stage repaired
source $flow_dir/report.tcl
write_db $build_dir/repaired.odb
puts "repair: saved $build_dir/repaired.odb"
