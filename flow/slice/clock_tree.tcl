# Slice clock tree

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/placed.odb
read_sdc $sdc_file
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Estimate clock wires on M5
# The platform's clock value is that of the thin lower layers, about 51
# ohm/um, while the tree's trunks run on M5 at 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would put the seven SRAMs on a macro tree of their own,
# clocked well ahead of the registers, which costs hold buffers at every SRAM
# input. They are hung on the register tree once it stands.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
}

# Build the tree to the constraints' clock slew limit
# The router's own options, such as its skew bound, come from the tools
# folder.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_OPTIONS)

# Find the leaf nets of the ungated register tree
# A leaf is driven by a buffer of the tree and clocks scan flops. It serves
# an SRAM only if buffers alone stand between it and the clk port, since a
# leaf below a clock gate stops with its enable.
set clock_net [[$block findBTerm clk] getNet]
set leaf_nets {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $leaf_nets $leaf]} continue
    set net $leaf
    while {$net ne $clock_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    dict set leaf_nets $leaf [expr {$net eq $clock_net ? [[$leaf getFirstOutput] getInst] : ""}]
}
set leaf_nets [dict filter $leaf_nets value ?*]
puts "clock tree: [dict size $leaf_nets] ungated leaf nets"

# Hang each SRAM on the tree beside the nearest leaf
# The SRAM gets a buffer of its own, fed from the same net as the leaf
# driver, so that it is clocked with the registers of that leaf without
# loading the leaf itself. Its clock pin takes 25 fF, so the buffer is a
# strong one.
set dbu [$block getDbUnitsPerMicron]
foreach pin $sram_clock_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best_driver ""
    set best_distance 0
    dict for {net driver} $leaf_nets {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_driver eq "" || $distance < $best_distance} {
            set best_driver $driver
            set best_distance $distance
        }
    }
    set sram [[$pin getInst] getName]
    $pin connect [[$best_driver findITerm A] getNet]
    insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins [get_pins $sram/clk] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_sram -net_name clknet_sram]
    puts [format "clock tree: %s beside %s, %.1f um away" $sram [$best_driver getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Even out the tree with the SRAM buffers in it
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
    source $::env(CLOCK_TREE_HOOK)
}

# Read the constraints again behind the tree
# The port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair slew and load, then setup
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Repair hold at both corners
# The margin covers what the extracted wires and the top's flat timing take
# from hold in a block.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage clock_tree
source $flow_dir/report.tcl
report_clock_skew -digits 1
write_db $build_dir/clock_tree.odb
