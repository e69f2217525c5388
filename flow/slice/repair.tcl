# Slice repair

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/stitched.odb
read_sdc $sdc_file
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# Buffer the ports
# Every switching port gets a buffer of its own, so that the top sees one
# known load and drive at each slice pin.
buffer_ports -inputs -outputs

# Keep the port buffers through later repairs
# A repair that rebuilds a cone of logic can otherwise fold a port's buffer
# into the gates behind it, which leaves the port on logic.
set block [ord::get_db_block]
set port_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set cell [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$cell getMaster] getName]]} {
        lappend port_buffers [$cell getName]
    }
}
set_dont_touch [get_cells $port_buffers]
puts "repair: [llength $port_buffers] port buffers kept"

# Repair slew, load and fanout
# test_mode is held in the layout mode but reaches every SRAM's read data, so
# its net is buffered too.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -case_ports

# Repair setup on ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

set stage repaired
source $flow_dir/report.tcl
write_db $build_dir/repaired.odb
