# Clock slew check

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set limit $::env(CLOCK_SLEW_LIMIT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix [dict get {slow SS typical TT fast FF} $corner]

# Read the cells of the corner
foreach flavour {R L SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${suffix}_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${suffix}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Read the final netlist, its wires and the mode's constraints
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_FILE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the slew at every pin of the clock network
# This takes in the tree's buffers and clock gates as well as the clock pins
# of registers, latches and SRAMs.
set count 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
    }
}

# Report the pins over the limit
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts [format "  %-70s %.1f ps" {*}$entry]
}
puts [format "clock slew %s %s: %d pins, worst %.1f ps at %s, %d over %s ps" \
    $corner $mode $count $worst $worst_pin [llength $over] $limit]
if {[llength $over] > 0 || $count == 0} {
    exit 1
}
