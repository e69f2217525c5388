# Final slice delays for timed simulation

source [file join [file dirname [info script]] common.tcl]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix $::env(SDF_CORNER)

# Read the corner in three threshold flavours
read_kit_corner $lib_dir $suffix
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Read the netlist and its extracted wires
read_verilog $::env(SDF_NETLIST)
link_design wtp_slice
read_spef $::env(SDF_SPEF)

# Write the delays
# The clock only sets the slews on the tree. The delays do not depend on its period.
create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [all_clocks]
write_sdf -no_timestamp -no_version $::env(SDF_FILE)
puts "final sdf: wrote $::env(SDF_FILE) at $suffix"
