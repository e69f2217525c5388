# Top clock tree

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/placed.odb
read_sdc $sdc_file
set_dont_use $::env(TOP_DONT_USE_CELLS)
read_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# Build the trunk of clk
source $flow_dir/clock_trunk.tcl

# Build the leaf trees below the constraints' clock slew limit
# The routed tree of run t12 ran 14 pins over the 60 ps limit at the slow
# corner, up to 73.7 ps, where its wires went round crowded channels, and a
# tree of the strong SLVT cells read up to 78 ps on its routes when built to
# 50 ps (run t94) and 66 ps when built to 42 ps (run t95). Built to 36 ps,
# its gated trees came later than the slices (run t96). The tree is built to a tighter limit, and the
# constraints read again below restore the limit itself. The tree builder grows a tree on each net that
# it is given and on nothing else, so the nets behind the clock gates are
# listed with the taps, and axil_aclk and tck from their ports.
set_max_transition -clock_path $::env(TOP_CTS_SLEW_TARGET) [all_clocks]
set gated_nets {}
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend gated_nets [[$gated getNet] getName]
    }
}
set port_nets [lmap port {axil_aclk tck} {[[$block findBTerm $port] getNet] getName}]

# List the inverted clocks as well
# The TAP's update registers take tck through an inverter of the netlist.
# Left to that one cell, 16 of them were driven over 100 um and read 66 ps
# of clock slew at TT (run t109).
set inverted_nets {}
foreach name [concat $tap_nets $port_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match *INV* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend inverted_nets [$output getName]
        }
    }
}
puts "clock tree: [llength $inverted_nets] inverted clock nets"
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets $port_nets $inverted_nets] \
    -buf_list $::env(TOP_CTS_BUFFERS) -root_buf $::env(TOP_CTS_ROOT_BUFFER) {*}$::env(TOP_CTS_OPTIONS)
set ::clock_tree_built 1

# Split the long single hops of the trees
# A tree buffer whose only load stood 71 um away read 74 ps of slew at that
# pin at SS on the routes (run t109). Such a hop gets a buffer of the same
# cell midway. The routed top's repair (eco_hold.tcl) mends the few clock
# pins that stay slow.
set hop_limit [expr {$::env(TOP_CLOCK_HOP_LIMIT) * $dbu}]
set split 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [string match clknet_clk_* [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] != 1} continue
    set master [[$driver getInst] getMaster]
    set load [lindex $loads 0]
    if {![string match BUF* [$master getName]] || ![string match BUF* [[[$load getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] - x0 y0
    lassign [[lindex $loads 0] getAvgXY] - x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $hop_limit} continue
    insert_buffer -buffer_cell [$master getName] -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name clkbuf_hop -net_name clknet_hop
    incr split
}
puts "clock tree: $split long hops split"
estimate_parasitics -placement
source $flow_dir/clock_arrival.tcl
source $flow_dir/clock_balance.tcl
report_clock_arrival "after the tree"
set tap_groups [clock_tap_groups]
report_clock_taps $tap_groups "after the tree"

# Delay the early taps, the early leaves and axil_aclk
puts "clock tree: [balance_clock_trees $tap_groups -placement]"

# Reorder the scan chains by leaf
source $flow_dir/scan_reorder.tcl
detailed_placement
estimate_parasitics -placement
report_clock_taps $tap_groups "after balancing"
report_clock_arrival "after balancing"

# Read the constraints again behind the tree
# The port delays now count from the mean clock arrival at the registers.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Read the router's own repair settings
if {[info exists ::env(TOP_REPAIR_HOOK)]} {
    source $::env(TOP_REPAIR_HOOK)
}

# Repair slew and load, then setup
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)

# Repair hold at both corners
# The margin covers what the extracted wires and the signed-off modes take
# from hold after this stage.
repair_timing -hold -hold_margin $::env(TOP_CLOCK_HOLD_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage clock_tree
source $flow_dir/report.tcl
report_clock_skew -digits 1
write_db $build_dir/clock_tree.odb
puts "clock_tree: saved $build_dir/clock_tree.odb"
