# Top scan lockup latches clocked from the tree's upper levels

# The chains enter the top through a lockup latch at each scan_in port, and
# sign-off holds every register on a port path to 5% of the period from the
# mean clock arrival at the registers. A lockup latch opens on the falling
# edge of clk, which the tree's buffers pass about 45 ps later than the
# rising edge at SS, so on a leaf among flip-flops it sits that much behind
# them. On run t114 the eight latches on the leaves of the west and south
# taps were 62 to 70 ps after the mean at SS (47.05 ps allowed), while
# every flip-flop on those leaves was within it. Each latch whose active
# edge arrives more than the tolerance from the mean is moved to the net of
# its own branch, from its leaf up to its tap, whose driver passes that edge
# nearest the mean, and the nets that it leaves and joins are routed again.

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/eco_hold.odb
source $platform/setRC.tcl
if {[info exists ::env(TOP_ROUTE_HOOK)]} {
    source $::env(TOP_ROUTE_HOOK)
}
read_spef $build_dir/eco_hold.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tolerance $::env(TOP_LOCKUP_TOLERANCE)

# Return the latency of a pin's edge of clk, midway between early and late
# A falling edge counts from the clock's fall, half a period after its rise.
proc edge_latency {pin edge} {
    set offset [expr {$edge eq "fall" ? [get_property [get_clocks clk] period] / 2.0 : 0.0}]
    expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2.0 - $offset}
}

# Find the latches on port paths
# A latch is on a port path when its data input comes from an input port, or
# its output goes to an output port, through buffers alone.
proc reaches_port {net direction} {
    for {set hops 0} {$hops < 16 && $net ne "NULL"} {incr hops} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set next "NULL"
        if {$direction eq "back"} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                set next [[[$driver getInst] findITerm A] getNet]
            }
        } else {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set next [[[$iterm getInst] findITerm Y] getNet]
                    break
                }
            }
        }
        set net $next
    }
    return 0
}

set mean [mean_clock_arrival clk]
puts [format "lockup_clock: mean clk arrival at the registers %.1f ps at SS" $mean]
set touched {}
set moved 0
global_route -start_incremental
foreach inst [$block getInsts] {
    if {![regexp {^D[HL]Lx} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set data [$inst findITerm D]
    set output [$inst findITerm Q]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![reaches_port [$data getNet] back] && ![reaches_port [$output getNet] forward]} continue
    set edge [expr {[string match DLL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set name [$inst getName]
    set latency [edge_latency [get_pins $name/CLK] $edge]
    if {abs($latency - $mean) <= $tolerance} {
        puts [format "lockup_clock: %s at %.1f ps, kept" $name $latency]
        continue
    }

    # Walk up the latch's branch to its tap
    # The first net upward whose driver passes the edge within the
    # tolerance of the mean is taken, so that the latch leaves the least
    # of the tree behind; failing that, the net nearest the mean. The
    # trunk's nets are left out: a load on a tap's net delays every
    # register behind the tap.
    set best_net [$clock getNet]
    set best_gap [expr {abs($latency - $mean)}]
    set best_latency $latency
    set net [$clock getNet]
    set branch {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
        set driver_name [[$driver getInst] getName]
        set at [edge_latency [get_pins $driver_name/Y] $edge]
        lappend branch [format "%s %.1f" $driver_name $at]
        if {abs($at - $mean) < $best_gap} {
            set best_net $net
            set best_gap [expr {abs($at - $mean)}]
            set best_latency $at
            if {$best_gap <= $tolerance} break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    puts "lockup_clock: $name branch: [join $branch {, }]"
    if {$best_net eq [$clock getNet]} {
        puts [format "lockup_clock: %s at %.1f ps, no net of its branch nearer the mean" $name $latency]
        continue
    }
    set old [$clock getNet]
    dict set touched [$old getName] $old
    dict set touched [$best_net getName] $best_net
    $clock disconnect
    $clock connect $best_net
    incr moved
    puts [format "lockup_clock: %s from %s at %.1f ps to %s at %.1f ps (driver)" $name [$old getName] $latency \
        [$best_net getName] $best_latency]
}
puts "lockup_clock: $moved latches moved"

# Route the nets again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set report $build_dir/reports/lockup_clock_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed $::env(TOP_ROUTE_SEED) -output_drc $report
set input [open $report]
set violations [regexp -all -line {^violation type:} [read $input]]
close $input
puts "lockup_clock: detailed route left $violations violations"
write_db $build_dir/lockup_clock.odb
