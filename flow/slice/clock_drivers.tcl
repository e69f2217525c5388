# Slice clock drivers to SLVT where a clock pin's slew is near the limit

# The constraints limit clock-path slew to 60 ps. On the routed slice five
# leaf buffers read up to 62.9 ps at the slow corner, all fed over long
# wires by one BUFx12 of the tree (release run of 921c6ba). A larger driver
# would need a new placement and route; the SLVT cell of the same size has
# the same layout and drives harder, so its wires stay as routed. In a
# scratch session on that layout, that driver in SLVT took the worst pin to
# 59.4 ps at unchanged slack.
# This session extracts the routed wires and lists the drivers; the final
# stage swaps them. Extraction drops the router's metal patches from the
# database in memory, so the swap is made in a session of its own.

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/clock_drivers.spef
read_spef $build_dir/clock_drivers.spef

set target $::env(CLOCK_SLEW_TARGET)
source $flow_dir/../common/clock_drivers.tcl
set swapped [slow_clock_drivers $target]
set output [open $build_dir/clock_drivers.txt w]
dict for {name entry} [lsort -stride 2 -index 0 $swapped] {
    lassign $entry master faster pin slew
    puts $output "$name $master $faster"
    puts [format "clock drivers: %s %s to %s for %s at %.1f ps" $name $master $faster $pin $slew]
}
close $output
puts "clock drivers: [dict size $swapped] to SLVT for clock pins over $target ps at the slow corner"
