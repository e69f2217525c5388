# Final slice delays for timed simulation

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix $::env(SDF_CORNER)

# Read the corner in three threshold flavours
foreach flavour {R L SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${suffix}_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${suffix}_nldm_220123.lib
}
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
