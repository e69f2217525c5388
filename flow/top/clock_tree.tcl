# Top clock tree

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/placed.odb
read_sdc $sdc_file
set_dont_use $::env(TOP_DONT_USE_CELLS)
read_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# Build the trees below the constraints' clock slew limit
# The routed tree of run t12 ran 14 pins over the 60 ps limit at the slow
# corner, up to 73.7 ps, where its wires went round crowded channels. The
# tree is built to a tighter limit, and the constraints read again below
# restore the limit itself.
set_max_transition -clock_path $::env(TOP_CTS_SLEW_TARGET) [all_clocks]
# The tree builder takes the slices' insertion delay from the
# max_clock_tree_path arc of their timing view, so the top's registers are
# clocked with the slices' own. Its skew bound comes from the tools folder.
clock_tree_synthesis -buf_list $::env(TOP_CTS_BUFFERS) -root_buf $::env(TOP_CTS_ROOT_BUFFER) {*}$::env(TOP_CTS_OPTIONS)
set ::clock_tree_built 1
estimate_parasitics -placement
source $flow_dir/clock_arrival.tcl
report_clock_arrival "after the tree"

# Delay axil_aclk to the arrival of clk
# The two clocks are timed as one system, so a register tree that is
# clocked early on either side costs hold buffers at every crossing. Each
# buffer goes on the port's net, ahead of the whole axil_aclk tree.
set block [ord::get_db_block]
set step 0
while {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_aclk slow] > $::env(TOP_CLOCK_BALANCE_TOLERANCE)} {
    set root [[$block findBTerm axil_aclk] getNet]
    insert_buffer -net [get_nets [$root getName]] -buffer_cell $::env(TOP_CLOCK_DELAY_BUFFER) \
        -buffer_name clkbuf_axil_delay_$step -net_name clknet_axil_delay_$step
    incr step
    estimate_parasitics -placement
}
puts "clock tree: $step delay buffers on axil_aclk"
detailed_placement
estimate_parasitics -placement
report_clock_arrival "after balancing"

# Read the constraints again behind the tree
# The port delays now count from the mean clock arrival at the registers.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Read the router's own repair settings
if {[info exists ::env(TOP_REPAIR_HOOK)]} {
    source $::env(TOP_REPAIR_HOOK)
}

# Repair slew and load, then setup
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)

# Repair hold at both corners
# The margin covers what the extracted wires and the signed-off modes take
# from hold after this stage.
repair_timing -hold -hold_margin $::env(TOP_CLOCK_HOLD_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage clock_tree
source $flow_dir/report.tcl
report_clock_skew -digits 1
write_db $build_dir/clock_tree.odb
puts "clock_tree: saved $build_dir/clock_tree.odb"
