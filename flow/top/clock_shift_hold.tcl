# Top shift hold repair behind the tree

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/clock_tree.odb

# Read the shift mode on the tree
# Every scan flop takes SI here, and the chain hops run on the 10 ns shift
# clock, so their hold is timed as on the tester.
set ::env(SDC_MODE) shift
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $::env(TOP_DONT_USE_CELLS)
read_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
puts [format "shift_hold: hold_wns %.1f ps before repair" [worst_slack -min]]

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(TOP_CLOCK_HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement
puts [format "shift_hold: hold_wns %.1f ps, hold_tns %.1f ps after repair" [worst_slack -min] [total_negative_slack -min]]
foreach corner $corners {
    puts [format "shift_hold: hold_wns_$corner %.1f ps" [worst_slack -min -corner $corner]]
}

report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build_dir/reports/clock_shift_hold.txt
write_db $build_dir/clock_shift_hold.odb
puts "shift_hold: saved $build_dir/clock_shift_hold.odb"
