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

# Delay a slice whose inputs miss while its outputs have room
# The balance on the global routes reads the wide trunk up to 120 ps slower
# than the router makes it, the first column most, so after routing the
# first column's slices were clocked early and their ingress missed by up to
# 14 ps while their outputs had up to 100 ps in hand (run t111). A delay
# buffer goes ahead of such a slice's clk pin, one step at a time, while
# the worse of its input and output slacks gains by it.
proc slice_slacks {slice} {
    set inputs [get_pins -of_objects $slice -filter "direction == input"]
    set outputs [get_pins -of_objects $slice -filter "direction == output"]
    set slacks {}
    foreach ends [list [find_timing_paths -to $inputs -path_delay max] [find_timing_paths -through $outputs -path_delay max]] {
        set worst 1e6
        foreach end $ends {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
        lappend slacks $worst
    }
    return $slacks
}
set skew_buffer $::env(TOP_CLOCK_DELAY_BUFFER)
foreach slice [get_cells u_slice*] {
    set name [get_full_name $slice]
    for {set step 0} {$step < $::env(TOP_ECO_SKEW_STEPS)} {incr step} {
        lassign [slice_slacks $slice] input_slack output_slack
        if {$input_slack >= 0 || $output_slack - $input_slack < 2 * $::env(TOP_ECO_SKEW_STEP)} break
        set pin [$block findITerm $name/clk]
        lassign [$pin getAvgXY] - x y
        insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $name/clk] \
            -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
            -buffer_name clkbuf_skew -net_name clknet_skew
        lassign [slice_slacks $slice] input_after output_after
        puts [format "eco_hold: %s delayed by a %s, inputs %.1f to %.1f ps, outputs %.1f to %.1f ps" \
            $name $skew_buffer $input_slack $input_after $output_slack $output_after]
    }
}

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

# Route the changed nets again, in up to three detailed calls
# A call that ends with violations left goes on from its wires in the next.
proc route_again {touched} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    for {set call 1} {$call <= 3} {incr call} {
        set report $::build_dir/reports/eco_hold_drc.rpt
        detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed $::env(TOP_ROUTE_SEED) -output_drc $report
        set input [open $report]
        set violations [regexp -all -line {^violation type:} [read $input]]
        close $input
        puts "eco_hold: detailed route call $call left $violations violations"
        if {$violations == 0} break
    }
}

foreach name $merged_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
puts "eco_hold: $added cells added, $resized resized, [dict size $touched] nets routed again"
route_again $touched
write_def $build_dir/eco_hold.def
extract_as_signoff $build_dir/eco_hold.def $build_dir/eco_hold.spef

# Size up the drivers of slow data pins on the routed wires
# The buffers that repair_design adds above are sized on estimated wires.
# Routed round the merge's crowded rows, a BUFx2 of run t109 fed two
# registers 57 um away at 413 ps of slew at SS, over the 320 ps limit. Each
# round takes such a pin's buffer or inverter one size up and routes its
# nets again; the scan enable and the test mode are freed as for the repair.
# A clock pin over the clock target gets its buffer sized up the same way,
# since routing the hold buffers moved leaf nets: a leaf of run t112 read
# 61 ps at SS after this stage, under 54 ps before it. A BUFx16f is sized
# up only where it drives more than one pin, and where a clock driver
# cannot grow, a buffer of its cell goes midway to the slow pin. Made
# ahead of the setup repair, these changes took that repair from +16 to
# -16 ps (run t112e), so they come last.
set larger_cell {BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx8 BUFx8 BUFx12f BUFx10 BUFx12f
    BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24 INVx1 INVx2 INVx2 INVx3 INVx3 INVx4 INVx4 INVx5 INVx5 INVx6 INVx6 INVx8 INVx8 INVx11}
set slew_target $::env(TOP_ECO_SLEW_TARGET)
for {set round 1} {$round <= $::env(TOP_ECO_SLEW_ROUNDS)} {incr round} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis $test_mode_pin
    set sized [dict create]
    set splits [dict create]
    set left 0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set clock [sta::is_clock $pin]
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= ($clock ? $clock_upsize_target : $slew_target)} continue
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {[dict exists $sized $name] || ($clock && [string match clk_* $name])} continue
            set master [get_property $cell ref_name]
            set sizes [expr {$clock ? $next_size : $larger_cell}]
            if {$clock && [llength [get_pins -of_objects $net -filter "direction==input"]] > 1} {
                lappend sizes BUFx16f BUFx24
            }
            if {$clock && [string match BUF* $master] && ![dict exists $sizes [lindex [split $master _] 0]]} {
                dict set splits $name [list $pin $master [format "%s split midway to %s at %.1f ps" $master [get_full_name $pin] $slew]]
                continue
            }
            if {![regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_[LRS]+$} $master -> size] || ![dict exists $sizes $size]} {
                puts [format "eco_hold: %s at %.1f ps, driver %s %s not sized" [get_full_name $pin] $slew $name $master]
                incr left
                continue
            }
            dict set sized $name [list $cell [dict get $sizes $size]_ASAP7_75t_SL \
                [format "%s for %s at %.1f ps" $master [get_full_name $pin] $slew]]
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 $test_mode_pin
    puts "eco_hold: slew round $round, [dict size $sized] drivers to size up, [dict size $splits] clock pins to split off,\
        $left pins over their target without one"
    if {[dict size $sized] + [dict size $splits] == 0} break

    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    dict for {name entry} $sized {
        lassign $entry cell larger reason
        replace_cell $cell [get_lib_cells $larger]
        [$block findInst $name] setPlacementStatus PLACED
        puts "eco_hold: $name to $larger, $reason"
    }
    set dbu [$block getDbUnitsPerMicron]
    dict for {name entry} $splits {
        lassign $entry pin master reason
        lassign [[$block findInst $name] getLocation] x0 y0
        lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x1 y1
        set buffer [insert_buffer -buffer_cell $master -load_pins $pin \
            -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
            -buffer_name clkbuf_split -net_name clknet_split]
        dict set sized [get_full_name $buffer] {}
        puts "eco_hold: clock driver $name, $reason"
    }
    detailed_placement
    set touched [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    dict for {name entry} $sized {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    route_again $touched
    write_def $build_dir/eco_hold.def
    extract_as_signoff $build_dir/eco_hold.def $build_dir/eco_hold.spef
}

# Repair the hold that the last rounds took
# A clock pin split off or a clock driver sized up moves its registers'
# clock by a few picoseconds: on the trial t112e, hold at FF went from
# +5.3 to -0.9 ps. Only the ends that miss get hold buffers, and only
# their nets are routed again.
if {[worst_slack -min] < 0} {
    global_route -start_incremental
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    unset_dont_use [get_lib_cells $::env(TOP_ECO_HOLD_CELLS)]
    repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -hold_beyond 0 {*}$::env(TOP_ECO_HOLD_OPTIONS)
    set_dont_use [get_lib_cells $::env(TOP_ECO_HOLD_CELLS)]
    detailed_placement
    set touched [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "eco_hold: last hold repair, [dict size $touched] nets routed again"
    route_again $touched
    write_def $build_dir/eco_hold.def
    extract_as_signoff $build_dir/eco_hold.def $build_dir/eco_hold.spef
}

write_db $build_dir/eco_hold.odb
set stage eco_hold
source $flow_dir/report.tcl
