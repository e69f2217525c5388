# Top hold repair on the routed database

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/clock_drivers.odb
set_dont_use $::env(TOP_DONT_USE_CELLS)
source $platform/setRC.tcl

# Read the router's own settings
set extraction_options {}
if {[info exists ::env(TOP_ROUTE_HOOK)]} {
    source $::env(TOP_ROUTE_HOOK)
}

# Time the routed wires as sign-off extracts them (extract.tcl)
proc extract_as_signoff {def spef} {
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec $::env(OPENROAD_EXE) -no_splash -exit $::flow_dir/extract.tcl >@ stdout 2>@ stderr
    read_spef $spef
}

# Read the routed wires, then the constraints
# The constraints pick the register nearest the mean clock arrival as the
# ports' reference when they are read. Read before the wires, they picked it
# on unloaded wires and before the clock drivers' swap: on run t73 the
# repair met setup with 5.6 ps against a reference 15 ps earlier than the
# one that the final report, with the same wires, read -9.5 ps against.
# Sign-off reads its wires first.
read_spef $build_dir/clock_drivers.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts [format "eco_hold: hold_wns %.1f ps, setup_wns %.1f ps on the routed wires" [worst_slack -min] [worst_slack -max]]

# Record the cells as routed
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Clock drivers one size up where a pin of theirs stays slow
# After the swap to SLVT (clock_drivers.tcl) one register's clock pin of
# run t74 still read 66.8 ps at the slow corner: a BUFx4 leaf driver fed it
# over 103 um of M6, beside two registers next to the driver. The driver
# of a leaf net, whose loads are all registers, is sized up here, and so is
# a buffer of a tree below a tap or a clock gate, whose next level stood up
# to 79 um away at 66.2 ps (run t95); the registers behind it are clocked a
# few picoseconds earlier and the repairs below see it. The trunk's own
# buffers are left as they are: larger ones loaded the buffers ahead of
# them and cost 20 ps or more of setup (runs t40 to t69). A BUFx16f stays
# too: sized up, with its net routed again, a gated tree's pin went from
# 59 to 98 ps (run t98).
set clock_upsize_target $::env(TOP_CLOCK_UPSIZE_TARGET)
set next_size {BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx12 BUFx8 BUFx16f BUFx10 BUFx16f BUFx12 BUFx24 BUFx12f BUFx24}
set upsized [dict create]
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_upsize_target} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $upsized $name] || [string match clk_* $name]} continue
        set master [get_property $cell ref_name]
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_[LRS]+$} $master -> size] || ![dict exists $next_size $size]} continue
        set larger [dict get $next_size $size]_ASAP7_75t_SL
        replace_cell $cell [get_lib_cells $larger]
        dict set upsized $name [format "%s to %s for %s at %.1f ps" $master $larger [get_full_name $pin] $slew]
    }
}
dict for {name reason} $upsized {
    puts "eco_hold: clock driver $name, $reason"
}
puts "eco_hold: [dict size $upsized] clock drivers sized up for clock pins over $clock_upsize_target ps"

# Hold buffers given back on the core inputs' setup-critical paths
# The flat timing check counts the core ports from the mean clock arrival
# of all registers, the slices' included, about 25 ps later than the top's
# own reference (run t74), and the repair below cannot shorten those paths
# by sizing (t76). Their ends kept 35 to 74 ps of hold at the fast corner
# (t77): the hold repair of the global route stage padded them on
# estimated wires with a 15 ps margin. On the worst path into each end
# under the target that starts at an input port, the hold buffer nearest
# the end goes where the worst hold through it keeps the given margin; the
# hold repair below mends any end that then misses. A target of 0 gives
# none back, as in release 1.1: trial runs t79 and t80 (targets 45 ps,
# margins 40 and 30 ps) took the flat check from 14 failing ends to 4 and
# 2, and are not signed off.
set giveback_setup $::env(TOP_ECO_GIVEBACK_SETUP)
set giveback_hold $::env(TOP_ECO_GIVEBACK_HOLD)
set given_back [dict create]
set merged_nets {}
set giveback_ends {}
if {$giveback_setup > 0} {
    set giveback_ends [find_timing_paths -path_delay max -slack_max $giveback_setup -group_path_count 5000 -endpoint_path_count 1]
}
foreach path_end $giveback_ends {
    set start [get_property $path_end startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]] == 0} continue
    set buffers {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        set cell [get_cells -of_objects $pin]
        if {[string match hold* [get_full_name $cell]] && [get_property $pin direction] eq "output"} {
            lappend buffers [list $cell $pin]
        }
    }
    foreach entry [lreverse $buffers] {
        lassign $entry cell pin
        set name [get_full_name $cell]
        if {[dict exists $given_back $name]} break
        set hold [get_property $pin slack_min]
        if {$hold <= $giveback_hold} continue
        dict set given_back $name [format "hold %.1f ps, setup %.1f ps at %s" $hold [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
        foreach net [get_nets -of_objects $cell] {
            lappend merged_nets [get_full_name $net]
        }
        break
    }
}
dict for {name reason} $given_back {
    puts "eco_hold: hold buffer $name given back, $reason"
}
if {[dict size $given_back] > 0} {
    remove_buffers {*}[dict keys $given_back]
}
puts "eco_hold: [dict size $given_back] hold buffers given back on input paths under $giveback_setup ps of setup"

# Repair slew and capacitance on the extracted wires
# The layout mode holds the scan enable and the test mode at 0, and the timer
# gives a net held constant no slew, so the scan enable's tree to the
# merge's clock gates went unrepaired: sign-off, which judges slew in every
# mode, read 336 ps against 320 at their SE pins (run t36). Both are freed
# for this repair.
set test_mode_pin [get_pins -quiet u_test_mode_buf.u_buf/Y]
if {[llength $test_mode_pin] == 0} {
    set test_mode_pin [get_pins u_test_mode_buf/u_buf/Y]
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis $test_mode_pin
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $test_mode_pin

# Repair setup on the extracted wires
# At the global route the crossings were estimated slower than the router
# made them, and their drivers were sized for that. Here the repair sizes
# them on the real wires, with a margin for the wires of its own changes
# and for the timer's gap to sign-off (6 ps on one path of run t36, with
# sign-off's own SPEF).
# The repair may size cells and add buffers but moves none, so that only
# the changed cells move when they are legalized; it could size no cell
# while all were locked (run t44: -9.8 ps left on beat_ready to u_slice2,
# whose last driver, a BUFx6f, drives 30 fF at 101 ps of slew).
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_placing_again -skip_cell_moves

# Repair hold and place the new and changed cells
# Hold is repaired on global-route wires in the global route stage, where
# the slices' ingress came out up to 65 ps slower than after detailed
# routing (run t31), so the last misses are repaired here on the extracted
# wires. Cells as routed stay where they are.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing $name]
            && [dict get $existing $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}

# Hold buffers and delay cells
# The delay cells give more delay for their area than the plain buffers, so
# fewer cells go into the crowded strips by the slice pins (1948 buffers in
# run t34, and shorts where they stood).
unset_dont_use [get_lib_cells $::env(TOP_ECO_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -hold_beyond 0 {*}$::env(TOP_ECO_HOLD_OPTIONS)
set_dont_use [get_lib_cells $::env(TOP_ECO_HOLD_CELLS)]
detailed_placement
set added 0
set resized 0
set touched [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    if {[dict exists $existing [$inst getName]]} {
        if {[dict get $existing [$inst getName]] eq [[$inst getMaster] getName]} {
            continue
        }
        incr resized
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# Route the changed nets again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach name $merged_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name]} {
        dict set touched $name $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco_hold: $added cells added, $resized resized, [dict size $touched] nets routed again"
global_route -end_incremental

# Route until clean, in up to three calls
# A call that ends with violations left goes on from its wires in the next.
for {set call 1} {$call <= 3} {incr call} {
    set report $build_dir/reports/eco_hold_drc.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed $::env(TOP_ROUTE_SEED) -output_drc $report
    set input [open $report]
    set violations [regexp -all -line {^violation type:} [read $input]]
    close $input
    puts "eco_hold: detailed route call $call left $violations violations"
    if {$violations == 0} break
}

write_db $build_dir/eco_hold.odb
write_def $build_dir/eco_hold.def

# Time the extracted wires
extract_as_signoff $build_dir/eco_hold.def $build_dir/eco_hold.spef
set stage eco_hold
source $flow_dir/report.tcl
