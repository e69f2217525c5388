# Top scan chain report

source [file join [file dirname [info script]] common.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_file $::env(CHAIN_LAYOUT)
set slice_report_file $::env(CHAIN_SLICE_REPORT)
set report_file $::env(CHAIN_REPORT)
set slice_order $::env(CHAIN_SLICE_ORDER)
set spread_limit $::env(CHAIN_SPREAD_LIMIT)
set_thread_count $::env(CHAIN_THREADS)

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "top-scan-chains: FAIL ($message)"
}

# Read the routed layout
read_top_layout $platform $layout_file $::env(CHAIN_SLICE_LEF)
set block [ord::get_db_block]
puts "top-scan-chains: read $layout_file"

# Read the slice's chains
# Each chain's line gives its flops, its inversions and the lockup latch in
# front of scan_out.
set slice_chains [dict create]
if {[catch {open $slice_report_file} channel]} {
    fail "cannot read $slice_report_file"
} else {
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain (\d+): scan_in\[\d+\] -> (\d+) scan flops(.*) -> scan_out\[\d+\], (\d+) inversions$} \
                $line -> chain length middle inversions]} {
            set lockup ""
            regexp {(\S+) \((DLL\w*)\)$} $middle -> lockup
            dict set slice_chains $chain [dict create length $length inversions $inversions lockup $lockup]
        }
    }
    close $channel
}
puts "top-scan-chains: [dict size $slice_chains] slice chains in $slice_report_file"

# Classify each master
# A cell with a clock pin and an SI pin is a scan flop, whose QN inverts. A
# DLL latch is open while its clock is low, which is the lockup the chains
# use. A cell with one input and one output passes the path on.
set roles [dict create]
proc master_role {master} {
    set name [$master getName]
    if {[dict exists $::roles $name]} {
        return [dict get $::roles $name]
    }
    set inputs {}
    set outputs {}
    set clocked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            set clocked 1
        } elseif {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {lappend inputs [$mterm getName]}
            OUTPUT {lappend outputs [$mterm getName]}
        }
    }
    if {[$master isBlock]} {
        set role [list slice {} 0]
    } elseif {$clocked && "SI" in $inputs && [llength $outputs] == 1} {
        set role [list flop [lindex $outputs 0] [expr {[lindex $outputs 0] eq "QN"}]]
    } elseif {$clocked && [string match DLL* $name] && [llength $outputs] == 1} {
        set role [list latch [lindex $outputs 0] 0]
    } elseif {!$clocked && [llength $inputs] == 1 && [llength $outputs] == 1} {
        set inverting [expr {[string match INV* $name] || [string match CKINV* $name]}]
        set role [list [expr {$inverting ? "inverter" : "buffer"}] [lindex $outputs 0] $inverting]
    } else {
        set role [list other {} 0]
    }
    dict set ::roles $name $role
    return $role
}

# Trace clocks to their ports
# The path runs through the tree's buffers and inverters and through the
# clock gates' CLK pins.
set clock_of_net [dict create]
proc clock_port {net} {
    set start $net
    set steps 0
    while {$net ne "NULL" && $steps < 200} {
        if {[dict exists $::clock_of_net [$net getName]]} {
            set port [dict get $::clock_of_net [$net getName]]
            dict set ::clock_of_net [$start getName] $port
            return $port
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set ::clock_of_net [$start getName] [$bterm getName]
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set role [lindex [master_role [$inst getMaster]] 0]
            if {$role in {buffer inverter}} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        set next [$input getNet]
                    }
                }
            } elseif {[$inst findITerm GCLK] eq $iterm} {
                set next [[$inst findITerm CLK] getNet]
            }
        }
        set net $next
        incr steps
    }
    return unknown
}

proc cell_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return [clock_port [$iterm getNet]]
        }
    }
    return unknown
}

# Find a net's scan inputs
# Each sink is a scan flop's SI, a latch's D, a slice's scan_in bit or a
# scan_out port, with the inverters and buffers passed on the way.
proc scan_sinks {net} {
    set sinks {}
    set pending [list [list $net {} 0]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net passed inversions
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
                lappend sinks [list port $bterm $bit $passed $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lassign [master_role [$inst getMaster]] role output inverting
            set pin [[$iterm getMTerm] getName]
            if {$role eq "flop" && $pin eq "SI"} {
                lappend sinks [list flop $inst {} $passed $inversions]
            } elseif {$role eq "latch" && $pin eq "D"} {
                lappend sinks [list latch $inst {} $passed $inversions]
            } elseif {$role eq "slice" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend sinks [list slice $inst $bit $passed $inversions]
            } elseif {$role in {buffer inverter}} {
                lappend pending [list [[$inst findITerm $output] getNet] [concat $passed [list $inst]] \
                    [expr {$inversions + $inverting}]]
            }
        }
    }
    return $sinks
}

# Collect slices and top flops
set slices {}
set top_flops 0
foreach inst [$block getInsts] {
    set role [lindex [master_role [$inst getMaster]] 0]
    if {$role eq "slice"} {
        lappend slices [$inst getName]
    } elseif {$role eq "flop"} {
        incr top_flops
    }
}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName]]} {
        incr chain_count
    }
}
puts "top-scan-chains: $chain_count chains, [llength $slices] slices, $top_flops scan flops in the top"

# Follow each chain
file mkdir [file dirname $report_file]
set report [open $report_file w]
set totals {}
set segments {}
set stitched_flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells {}
    set shift 0
    set inversions 0
    set segment 0
    set segment_clocks [dict create]
    set buffers 0
    set inverters 0
    set lockups {}
    set path_slices {}
    set previous [list port scan_in\[$chain\] none]
    set latch_since_previous 0
    set open_lockup ""
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set visited [dict create]
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            fail "chain $chain: [llength $sinks] scan inputs on net [$net getName] after [lindex $previous 1]"
            break
        }
        lassign [lindex $sinks 0] kind object bit passed passed_inversions
        foreach inst $passed {
            set role [lindex [master_role [$inst getMaster]] 0]
            lappend cells [format "  %-60s %-24s %-9s %5d" [$inst getName] [[$inst getMaster] getName] $role $shift]
            if {$role eq "inverter"} {
                incr inverters
            } else {
                incr buffers
            }
        }
        incr inversions $passed_inversions
        if {$open_lockup ne "" && $kind ne "latch"} {
            lassign $open_lockup lockup_name lockup_clock lockup_from
            lappend lockups "$lockup_name on $lockup_clock ($lockup_from to [$object getName])"
            set open_lockup ""
        }
        if {$kind eq "port"} {
            if {$bit != $chain} {
                fail "chain $chain: ends on scan_out\[$bit\]"
            }
            break
        }
        if {[dict exists $visited [$object getName]]} {
            fail "chain $chain: returns to [$object getName]"
            break
        }
        dict set visited [$object getName] 1
        set name [$object getName]
        set master [$object getMaster]
        lassign $previous previous_kind previous_name previous_clock
        switch $kind {
            flop {
                set clock [cell_clock $object]
                if {$clock eq "unknown"} {
                    fail "chain $chain: no clock port found for $name"
                }
                incr shift
                incr segment
                dict incr segment_clocks $clock
                incr inversions [lindex [master_role $master] 2]
                if {$previous_kind eq "flop" && $previous_clock ne $clock && !$latch_since_previous} {
                    fail "chain $chain: $previous_name on $previous_clock feeds $name on $clock without a lockup latch"
                }
                lappend cells [format "  %-60s %-24s %-9s %5d %s" $name [$master getName] flop $shift $clock]
                set previous [list flop $name $clock]
                set latch_since_previous 0
                set net [[$object findITerm [lindex [master_role $master] 1]] getNet]
            }
            latch {
                set clock [cell_clock $object]
                if {$clock eq "unknown"} {
                    fail "chain $chain: no clock port found for $name"
                }
                lappend cells [format "  %-60s %-24s %-9s %5d %s" $name [$master getName] lockup $shift $clock]
                set open_lockup [list $name $clock $previous_name]
                set latch_since_previous 1
                set net [[$object findITerm [lindex [master_role $master] 1]] getNet]
            }
            slice {
                if {$bit != $chain} {
                    fail "chain $chain: enters $name at scan_in\[$bit\]"
                }
                if {$previous_kind ne "slice" && !$latch_since_previous} {
                    fail "chain $chain: $previous_name feeds $name without a lockup latch"
                }
                if {![dict exists $slice_chains $bit]} {
                    fail "chain $chain: no chain $bit in the slice report"
                    break
                }
                set record [dict get $slice_chains $bit]
                if {[dict get $record lockup] eq ""} {
                    fail "chain $chain: slice chain $bit leaves $name without a lockup latch"
                } else {
                    lappend lockups "$name/[dict get $record lockup] (end of slice chain $bit)"
                }
                set clock [cell_clock $object]
                incr shift [dict get $record length]
                incr inversions [dict get $record inversions]
                lappend cells [format "  %-60s %-24s %-9s %5d %s, chain %d of %d flops and %d inversions" \
                    $name [$master getName] slice $shift $clock $bit [dict get $record length] [dict get $record inversions]]
                lappend path_slices $name
                set previous [list slice $name $clock]
                set latch_since_previous 0
                set net [[$object findITerm "scan_out\[$bit\]"] getNet]
            }
        }
    }

    # Check the slice order
    if {$path_slices ne $slice_order} {
        fail "chain $chain: passes the slices $path_slices, not $slice_order"
    }

    lappend totals $shift
    lappend segments $segment
    incr stitched_flops $segment
    set clock_counts [join [lmap {clock count} $segment_clocks {format "%d on %s" $count $clock}] {, }]
    set summary [format "chain %d: %d shifts, %d inversions, top segment %d flops (%s), %d buffers, %d inverters, %d lockups, slices %s" \
        $chain $shift $inversions $segment $clock_counts $buffers $inverters [llength $lockups] [join $path_slices {, }]]
    puts $report $summary
    puts $report "  lockups: [join $lockups {, }]"
    puts $report [format "  %-60s %-24s %-9s %5s %s" cell master role shift clock]
    puts $report [join $cells \n]
    puts "top-scan-chains: $summary"
}

# Check that every flop is stitched
if {$stitched_flops != $top_flops} {
    fail "[expr {$top_flops - $stitched_flops}] of $top_flops scan flops of the top are on no chain"
}

# Check the length spread
if {[llength $totals] == $chain_count && $chain_count > 0} {
    foreach {label values} [list "chain lengths" $totals "top segments" $segments] {
        set shortest [tcl::mathfunc::min {*}$values]
        set longest [tcl::mathfunc::max {*}$values]
        set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
        set line [format "%s %d to %d, spread %.2f%% (limit %.1f%%)" $label $shortest $longest $spread $spread_limit]
        puts $report $line
        puts "top-scan-chains: $line"
        if {$spread > $spread_limit} {
            fail "$label spread by [format %.2f $spread]%"
        }
    }
} else {
    fail "no chains traced"
}
close $report
puts "top-scan-chains: report in $report_file"

if {[llength $failures] == 0} {
    puts "top-scan-chains: PASS"
} else {
    puts "top-scan-chains: FAIL ([llength $failures] [expr {[llength $failures] == 1 ? "fault" : "faults"}])"
    exit 1
}
