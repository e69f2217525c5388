# Top shift hold repair

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/repaired.odb

# Read the shift mode
# Here every scan flop takes SI and the chain hops run on the 10 ns shift
# clock, so their hold is timed as on the tester. Setup at 941 ps was repaired
# in the layout mode before.
set ::env(SDC_MODE) shift
read_sdc $sdc_file
set_dont_use $::env(TOP_DONT_USE_CELLS)
read_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
puts [format "shift_hold: hold_wns %.1f ps before repair" [worst_slack -min]]

# Repair hold on ideal clocks
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement
puts [format "shift_hold: hold_wns %.1f ps, hold_tns %.1f ps after repair" [worst_slack -min] [total_negative_slack -min]]

report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build_dir/reports/shift_hold.txt
write_db $build_dir/shift_hold.odb
puts "shift_hold: saved $build_dir/shift_hold.odb"
