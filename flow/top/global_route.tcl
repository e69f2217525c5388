# Top global route

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/clock_shift_hold.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $::env(TOP_DONT_USE_CELLS)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Route on the grid
# M8 and M9 carry the supply alone. Over the slices the abstract leaves M7
# and every third M6 track open, so the upper row's ingress crosses the
# lower row there.
# M6 over a slice already has only the abstract's open tracks, and M7 is
# the top's own, so these two keep more of their capacity. The route goes on
# with the overflow left in the row channels, which detailed routing judges.
set_global_routing_layer_adjustment M2-M5 $::env(TOP_ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(TOP_M6_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(TOP_M7_ADJUSTMENT)

# Widen the upper row's valid and start-of-packet crossings
# These two nets reach the slice's deepest ingress logic and missed first in
# run t30, with 161 ps from the port across the lower row. At twice the
# width and spacing on M6 and M7 each stage of the crossing has half the
# wire resistance.
create_ndr -name crossing -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
set block [ord::get_db_block]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set widened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wtp_slice" || [[$inst getBBox] yMax] < $die_middle} {
        continue
    }
    foreach pin_name {in_valid in_sop} {
        set net [[$inst findITerm $pin_name] getNet]
        while {$net ne "NULL"} {
            assign_ndr -ndr crossing -net [$net getName]
            incr widened
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE" ||
                ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
}
puts "global_route: $widened nets of the upper row's in_valid and in_sop crossings widened"
global_route -allow_congestion -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global_route: setup_wns %.1f ps, setup_tns %.1f ps before repair" [worst_slack -max] [total_negative_slack -max]]

# Balance the clocks on the routes
# The trunk's taps and the slices' branches are delayed to the latest tap,
# then the top's early leaves to the mean of clk's registers and the
# axil_aclk chain to that mean, at the slow corner, then routed.
source $flow_dir/clock_arrival.tcl
source $flow_dir/clock_balance.tcl
set tap_groups [clock_tap_groups]
report_clock_taps $tap_groups "routed tree"
report_slice_balance "routed tree"
# Only the new delay buffers are legalized: the cells already placed are
# held while the legalizer runs. Legalizing everything moved 46,000 cells by
# 6.8 um on average round a hundred new buffers, and the 13,484 nets that it
# rerouted overflowed the south strip (run t106).
set placed_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed_before $inst
    }
}
global_route -start_incremental
puts "global_route: [balance_clock_trees $tap_groups -global_routing]"
foreach inst $placed_before {
    $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $placed_before {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_taps $tap_groups "balanced"
report_slice_balance "balanced"
report_clock_arrival "balanced"
puts [format "global_route: setup_wns %.1f ps, setup_tns %.1f ps after balance" [worst_slack -max] [total_negative_slack -max]]

# Read the router's own repair settings
if {[info exists ::env(TOP_REPAIR_HOOK)]} {
    source $::env(TOP_REPAIR_HOOK)
}
if {[info exists ::env(TOP_ROUTE_HOOK)]} {
    source $::env(TOP_ROUTE_HOOK)
}

# Repair on the routes
# The placement estimate prices the north strip's long east-west wires too
# low, and its repair left small drivers on them. Resizing on the routes'
# parasitics closes these paths, so setup is repaired here once more.
global_route -start_incremental
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_CLOCK_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# Check antennas
# The kit's technology LEF states no antenna rules and its library has no
# diode, so this finds nothing to repair, and the check stands as a record.
check_antennas

estimate_parasitics -global_routing
set stage global_route
source $flow_dir/report.tcl
write_db $build_dir/global_route.odb
puts "global_route: saved $build_dir/global_route.odb"
