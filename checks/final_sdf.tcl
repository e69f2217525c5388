# Final delays for timed simulation
# A slice alone, or the top with every slice instance flat: SDF_SLICE_NETLIST
# and SDF_SLICE_SPEF then give the slice's netlist and extracted wires, read
# under each instance's path.

source [file join [file dirname [info script]] common.tcl]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix $::env(SDF_CORNER)
set design [expr {[info exists ::env(SDF_DESIGN)] ? $::env(SDF_DESIGN) : "wtp_slice"}]

# Read the corner in three threshold flavours
read_kit_corner $lib_dir $suffix
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Read the netlists and their extracted wires
if {[info exists ::env(SDF_SLICE_NETLIST)]} {
    read_verilog $::env(SDF_SLICE_NETLIST)
}
read_verilog $::env(SDF_NETLIST)
if {![link_design $design]} {
    puts "final sdf: FAIL ($design does not link)"
    exit 1
}
read_spef $::env(SDF_SPEF)
if {[info exists ::env(SDF_SLICE_SPEF)]} {
    set slices [get_cells -filter "ref_name == wtp_slice" *]
    if {[llength $slices] == 0} {
        puts "final sdf: FAIL (no wtp_slice instance in $::env(SDF_NETLIST))"
        exit 1
    }
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $::env(SDF_SLICE_SPEF)
    }
    puts "final sdf: [llength $slices] slices read flat with $::env(SDF_SLICE_SPEF)"
}

# Write the delays
# The clocks only set the slews on the trees. The delays do not depend on
# their periods.
foreach clock {clk axil_aclk tck} {
    if {[llength [get_ports -quiet $clock]]} {
        create_clock -name $clock -period 10 [get_ports $clock]
    }
}
set_propagated_clock [all_clocks]
write_sdf -no_timestamp -no_version $::env(SDF_FILE)
puts "final sdf: wrote $::env(SDF_FILE) at $suffix"
