# Scan chain stitching

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each chain's ports and lockup latch
# The RTL ends chain k in a lockup latch that drives scan_out[k], through any
# buffers and inverters that placement put in; its data input is taken over by
# the last flop of the chain.
set chain_count $::env(SCAN_CHAINS)
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set lockup ""
    set inverters 0
    while {$lockup eq "" && $net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match *lockup* [$driver getName]]} {
            set lockup $driver
        } elseif {[string match BUF* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match INV* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            incr inverters
        } else {
            break
        }
    }
    if {$lockup eq ""} {
        error "scan stitch: scan_out\[$chain\] is not driven by a lockup latch"
    }
    set pin_y [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]
    lappend chains [list $chain $pin_y $input_net $lockup $inverters]
}
set chains [lsort -integer -index 1 $chains]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan stitch: only $flop_count scan flops"
}
puts "scan stitch: $flop_count scan flops into $chain_count chains"

# Cut the slice into bands of equal flop count, one chain each
# Chains are given to bands in the order of their scan_in pins from south to
# north. Inside a band the chain snakes through three lanes, west to east,
# back, and east again, so that it starts near scan_in on the west edge and
# ends near its lockup latch and scan_out on the east edge.
set flops [lsort -integer -index 2 $flops]
file mkdir $build_dir/reports
set lines {}
set first 0
set index 0
foreach chain_entry $chains {
    lassign $chain_entry chain pin_y input_net lockup inverters
    set length [expr {$flop_count / $chain_count + ($index < $flop_count % $chain_count)}]
    set band [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    incr index

    set lane_size [expr {int(ceil($length / 3.0))}]
    set order {}
    for {set lane 0} {$lane < 3} {incr lane} {
        set members [lsort -integer -index 1 [lrange $band [expr {$lane * $lane_size}] [expr {($lane + 1) * $lane_size - 1}]]]
        if {$lane == 1} {
            set members [lreverse $members]
        }
        lappend order {*}$members
    }

    # Connect scan_in, each flop's QN to the next SI, and the last QN to the lockup
    set previous_net $input_net
    foreach entry $order {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
            [$flop findITerm QN] connect $previous_net
        }
    }
    set lockup_data [$lockup findITerm D]
    set old_net [$lockup_data getNet]
    $lockup_data disconnect
    $lockup_data connect $previous_net

    # Remove the cells that only fed the lockup's old data input
    set net $old_net
    while {$net ne "NULL" && $net ne $input_net && [llength [$net getBTerms]] == 0
            && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match {BUF*} [[$driver getMaster] getName]]
                && ![string match {INV*} [[$driver getMaster] getName]]
                && ![string match {TIE*} [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }

    # Move the lockup latch beside the last flop
    set last [lindex $order end 0]
    lassign [$last getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED

    dict lappend lines $chain "chain $chain: scan_in\[$chain\] -> $length scan flops -> [$lockup getName] (DLLx1) -> scan_out\[$chain\], [expr {$length + $inverters}] inversions"
    foreach entry $order {
        lassign $entry flop x y
        dict lappend lines $chain [format "  %-60s %9.3f %9.3f" [$flop getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts "scan stitch: chain $chain has $length flops and ends in [$lockup getName]"
}

# Write the chain report in chain order
set report [open $build_dir/reports/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $lines]] {
    puts $report [join [dict get $lines $chain] "\n"]
}
close $report

write_db $build_dir/stitched.odb
write_verilog $build_dir/stitched.v
write_def $build_dir/stitched.def
