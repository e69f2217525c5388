# Top clock drivers in SLVT where a clock pin's slew is near the limit

# A stage of its own, ahead of the hold repair: the port budgets count from
# the register nearest the mean clock arrival, which the constraints pick
# when they are read. The repair reads them after the swap and on the
# extracted wires, as sign-off does.

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/routed.odb
source $platform/setRC.tcl

# Read the router's own settings
set extraction_options {}
if {[info exists ::env(TOP_ROUTE_HOOK)]} {
    source $::env(TOP_ROUTE_HOOK)
}

# Time the routed wires as sign-off extracts them (extract.tcl)
# The swap changes no wire, so the hold repair reads these wires too.
set ::env(EXTRACT_DEF) $build_dir/clock_drivers_input.def
set ::env(EXTRACT_SPEF) $build_dir/clock_drivers.spef
write_def $::env(EXTRACT_DEF)
exec $::env(OPENROAD_EXE) -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
read_spef $::env(EXTRACT_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Clock drivers in SLVT where a clock pin's slew is near the limit
# The constraints limit clock-path slew to 60 ps. On the routed top the
# first buffers behind the merge's clock gates and a few trunk buffers read
# up to 68 ps at the slow corner (run t53), each fed over 120 to 190 um by a
# BUFx12. Larger drivers loaded the buffers ahead of them and made the
# registers' mean clock 30 ps later (runs t40 to t56). The SLVT cell of the
# same size drives harder with 3.5% more input capacitance, and has the same
# layout, so its wires stay as routed. On run t66 this left 3 pins of 12
# over 60 ps at the slow corner (64.1 ps at most) and none at the typical
# one, for 3.8 ps of setup (run t67). Sizing the 5 drivers still over
# the target to BUFx24 (t68), or routing their nets at double width (t69),
# cost 21 and 20 ps of setup on the ingress and in*_ready ports, and is
# not done.
set clock_slew_target $::env(TOP_CLOCK_SLEW_TARGET)
source $flow_dir/../common/clock_drivers.tcl
set swapped [slow_clock_drivers $clock_slew_target]
dict for {name entry} $swapped {
    lassign $entry master faster pin slew cell
    replace_cell $cell [get_lib_cells $faster]
    puts [format "clock_drivers: clock driver %s, %s to %s for %s at %.1f ps" $name $master $faster $pin $slew]
}
puts "clock_drivers: [dict size $swapped] clock drivers to SLVT for clock pins over $clock_slew_target ps"

write_db $build_dir/clock_drivers.odb
