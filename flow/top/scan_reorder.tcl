# Top scan chain order by leaf clock driver

# Reorder each chain's runs of core clock flops so that neighbours share a
# leaf clock driver. A hop between two leaves of the tree sees their skew
# and the derates on their unshared clock paths in shift mode, and took most
# of the top's hold buffers when the chains were stitched by place alone.
# Each run keeps its flops, its first flop and its last flop, so the chains
# keep their lengths and their lockup latches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the source of each scan input
# Repair buffers may stand between a flop's QN and the next SI.
proc scan_source {iterm} {
    set net [$iterm getNet]
    set passed {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $passed]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [list $driver $passed]
        }
        lappend passed $inst
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $passed]
}

# Link every core clock scan flop to the flop ahead of it
set flops {}
set previous {}
set passed_buffers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [scan_source [$inst findITerm SI]] source passed
    dict set flops $inst [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$source ne "" && [[$source getMTerm] getName] eq "QN" &&
        [string match SDFH* [[[$source getInst] getMaster] getName]]} {
        dict set previous $inst [$source getInst]
        lappend passed_buffers {*}$passed
    }
}

# Cut the chains into runs of flops on one clock
set domain {}
foreach clock {clk axil_aclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set domain [sta::sta_to_db_inst $cell] $clock
    }
}
proc clock_of {inst} {
    global domain
    if {[dict exists $domain $inst]} {
        return [dict get $domain $inst]
    }
    return ""
}
set next {}
dict for {inst before} $previous {
    dict set next $before $inst
}
set runs {}
dict for {inst before} $previous {
    if {[dict exists $previous $before]} {
        continue
    }
    set run [list $before]
    set current $before
    while {[dict exists $next $current]} {
        set current [dict get $next $current]
        if {[clock_of $current] ne [clock_of [lindex $run end]]} {
            lappend runs $run
            set run {}
        }
        lappend run $current
    }
    lappend runs $run
}

# Return the centre of a cell in um
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {double([$box xMin] + [$box xMax]) / 2}] [expr {double([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order a set of cells nearest first from a point
proc nearest_order {insts start} {
    set order {}
    set point $start
    while {[llength $insts]} {
        set best 0
        set best_distance 1e30
        for {set index 0} {$index < [llength $insts]} {incr index} {
            set value [distance $point [centre [lindex $insts $index]]]
            if {$value < $best_distance} {
                set best $index
                set best_distance $value
            }
        }
        set inst [lindex $insts $best]
        lappend order $inst
        set point [centre $inst]
        set insts [lreplace $insts $best $best]
    }
    return $order
}

# Order a window of flops leaf by leaf from a point
# Leaves are taken nearest first, and the flops of a leaf nearest first
# from where the chain stands.
proc leaf_order {insts point} {
    global flops
    set leaves {}
    foreach inst $insts {
        dict lappend leaves [dict get $flops $inst] $inst
    }
    set order {}
    while {[dict size $leaves]} {
        set best ""
        set best_distance 1e30
        dict for {leaf members} $leaves {
            foreach inst $members {
                set value [distance $point [centre $inst]]
                if {$value < $best_distance} {
                    set best $leaf
                    set best_distance $value
                }
            }
        }
        set members [nearest_order [dict get $leaves $best] $point]
        lappend order {*}$members
        set point [centre [lindex $members end]]
        dict unset leaves $best
    }
    return $order
}

# Measure a chain's hops between leaves and its wire
proc chain_figures {order} {
    global flops
    set hops 0
    set wire 0.0
    for {set index 1} {$index < [llength $order]} {incr index} {
        set before [lindex $order $index-1]
        set inst [lindex $order $index]
        if {[dict get $flops $inst] ne [dict get $flops $before]} {
            incr hops
        }
        set wire [expr {$wire + [distance [centre $before] [centre $inst]]}]
    }
    list $hops $wire
}

# Order each run window by window
# A window holds the run's next flops in their stitched order, which follows
# the place, so the chain stays short while the flops of one leaf come
# together. The run keeps its first and last flops.
set window $::env(TOP_SCAN_REORDER_WINDOW)
set totals {0 0.0 0 0.0}
set reordered 0
foreach run $runs {
    if {$window == 0 || [llength $run] < 4 || [clock_of [lindex $run 0]] ne "clk"} {
        continue
    }
    set order [list [lindex $run 0]]
    set inner [lrange $run 1 end-1]
    for {set start 0} {$start < [llength $inner]} {incr start $window} {
        lappend order {*}[leaf_order [lrange $inner $start [expr {$start + $window - 1}]] [centre [lindex $order end]]]
    }
    lappend order [lindex $run end]
    lassign [chain_figures $run] hops_before wire_before
    lassign [chain_figures $order] hops_after wire_after
    set totals [lmap total $totals value [list $hops_before $wire_before $hops_after $wire_after] {expr {$total + $value}}]
    if {[info exists ::env(TOP_SCAN_REORDER_DRY)]} {
        continue
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
        set output [[lindex $order $index-1] findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block scan_order_[incr reordered]]
            $output connect $net
        }
        set input [[lindex $order $index] findITerm SI]
        $input disconnect
        $input connect [$output getNet]
    }
}
lassign $totals hops_before wire_before hops_after wire_after

# Remove the repair buffers that no longer drive anything
set removed 0
foreach inst [expr {[info exists ::env(TOP_SCAN_REORDER_DRY)] ? {} : $passed_buffers}] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}
puts [format "scan reorder: %d runs in windows of %d flops, hops between leaf drivers %d before and %d after, chain wire %.0f um before and %.0f um after, %d buffers removed" \
    [llength $runs] $window $hops_before $hops_after [expr {$wire_before / $dbu}] [expr {$wire_after / $dbu}] $removed]
