# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "flat timing $corner $mode"
set report_file $::env(FLAT_REPORT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix [dict get {slow SS typical TT fast FF} $corner]
set start [clock seconds]
puts "$label: starting at [clock format $start -format %T]"

proc fail {reason {summary ""}} {
    puts "$::label: FAIL ($reason)$summary"
    exit 1
}

proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

# Check the inputs
set libraries {}
foreach flavour {R L SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${suffix}_nldm_$release.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${suffix}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
set inputs [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
foreach file [concat $libraries $inputs] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Read the corner in three threshold flavours and the SRAMs
# The SRAMs have a typical view only, which serves every corner.
foreach library $libraries {
    read_liberty $library
}

# Read both netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design wtp_top]} {
    fail "wtp_top does not link"
}
set slices [lsort [lmap cell [get_cells -filter "ref_name == wtp_slice" *] { get_full_name $cell }]]
if {[llength $slices] == 0} {
    fail "no wtp_slice instance in $::env(FLAT_TOP_NETLIST)"
}
puts "$label: linked wtp_top with [llength $slices] slices ([join $slices {, }]) in [elapsed]"

# Stop at cells without a timing view
# Fill, tap and decap cells have neither a view nor logic pins, and the flow's
# netlists may hold them. Any other cell that links as an empty box would
# silently cut its paths out of the timing.
set boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $cell liberty_cell] eq "NULL" &&
        ![regexp {^(FILLER|TAPCELL|DECAP)} [get_property $cell ref_name]]} {
        lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $boxes] > 0} {
    fail "[llength $boxes] cells without a timing view, such as [lindex $boxes 0]"
}

# Read the extracted wires of the top and of each slice
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
puts "$label: read $::env(FLAT_TOP_SPEF) and [llength $slices] copies of $::env(FLAT_SLICE_SPEF) in [elapsed]"

# Count the loaded drivers that no SPEF annotated
# A driver without a load, such as an unused input port or the carry output
# of a full adder, has no wire to annotate and is left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation counts in the output of report_parasitic_annotation"
}
set unannotated {}
set unloaded 0
foreach line [lrange [split $annotation \n] 1 $listed] {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {[llength $driver] > 0} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set driver [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    }
    set loads 0
    if {[llength $net] > 0} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$loads > 0} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
puts "$label: [llength $unannotated] loaded drivers unannotated, $unloaded unloaded ones left out, $partial partially annotated"
if {[llength $unannotated] > 0 || $partial > 0} {
    fail "[llength $unannotated] loaded drivers unannotated, such as [lindex $unannotated 0], and $partial partially annotated"
}

# Constrain the mode
# The SDC's port delays count from the mean arrival of the propagated clock,
# which it measures only once the tree is marked as built.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "$label: read $::env(FLAT_SDC) in $mode mode in [elapsed]"

# Carry the chain hops into the slices
# Outside shift mode the top's constraints give each hop into a slice's
# scan_in ten periods. Read flat, that port is no endpoint and the exception
# is dropped, so it is set here through the port instead.
if {$mode ne "shift"} {
    set slice_scan_inputs [get_pins [lmap slice $slices { string cat $slice /scan_in* }]]
    set_multicycle_path -setup 10 -through $slice_scan_inputs
    set_multicycle_path -hold -end 9 -through $slice_scan_inputs
}

# Find the scan flops and clock gates that the mode holds by SE
# Every change to the case analysis makes the next query simulate the
# constants again, so all are found before any is changed.
set held_flops {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] {
    if {[sta::pin_sim_logic_value [get_pins -of_objects $flop -filter "lib_pin_name == SE"]] eq "1"} {
        lappend held_flops $flop
    }
}
set held_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == SE"]] eq "1"} {
        lappend held_gates $gate
    }
}

# Drop the D checks of the scan flops held on SI
# The library checks D against the clock also while SE is 1, when the flop
# does not read D. Each such D pin then counts as unconstrained, and it is
# left out of that count below.
set held_scan_data {}
foreach flop $held_flops {
    dict set held_scan_data [get_full_name $flop]/D 1
    set_disable_timing -from CLK -to D $flop
}

# Open the clock gates that the mode holds open
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which would leave every register behind it untimed. Such a gate's SE is
# held at 0 instead, which lets the clock through as a free enable does, and
# its enable check is dropped, since the gate is open whatever ENA does.
if {[llength $held_gates] > 0} {
    set_case_analysis 0 [get_pins -of_objects $held_gates -filter "lib_pin_name == SE"]
}
foreach gate $held_gates {
    set_disable_timing -from CLK -to ENA $gate
}

puts "$label: [llength $held_gates] clock gates held open by SE, [dict size $held_scan_data] scan flops held on SI"

# Derate the SRAMs as the slice does
# The top's constraints derate every cell by 5%. The slice's own add 10% on
# the SRAMs, whose view is typical only, and flat timing keeps that.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Time setup at the slow corner and hold at both
set checks {min hold}
if {$corner eq "slow"} {
    set checks {max setup min hold}
}
set results {}
set failures {}
foreach {side name} $checks {
    set slack [worst_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
        lappend failures "no $name path"
        lappend results "$name none"
        continue
    }
    lappend results [format "%s %.1f ps with %d failing endpoints" $name $slack $violations]
    if {$slack < 0} {
        lappend failures "$name slack [format %.1f $slack] ps"
    }
}
puts "$label: timed in [elapsed]"

# Report the clock arrival at the registers of clk
# The late arrival of the rising edge is averaged over the top's own
# registers, the slices' and all of them, with the spread of each set.
set arrivals {top {} slices {}}
foreach pin [all_registers -rise_clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e29} {
        continue
    }
    dict lappend arrivals [expr {[string match u_slice* [get_full_name $pin]] ? "slices" : "top"}] $arrival
}
set arrival_lines {}
foreach {name values} [list top [dict get $arrivals top] slices [dict get $arrivals slices] \
    all [concat [dict get $arrivals top] [dict get $arrivals slices]]] {
    if {![llength $values]} {
        lappend failures "no clock arrival at the $name registers"
        continue
    }
    set sorted [lsort -real $values]
    lappend arrival_lines [format "clk arrival at %s registers: mean %.1f ps, %d registers, earliest %.1f ps, latest %.1f ps" \
        $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] [lindex $sorted 0] [lindex $sorted end]]
}
foreach line $arrival_lines {
    puts "$label: $line"
}

# Count the unconstrained endpoints
with_output_to_variable unconstrained_text { check_setup -verbose -unconstrained_endpoints }
set reported 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained_text -> reported
set unconstrained {}
foreach line [lrange [split $unconstrained_text \n] 1 $reported] {
    set name [string trim $line]
    if {![dict exists $held_scan_data $name]} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained] > 0} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

# Write the worst paths
set report [open $report_file w]
puts $report "Flat timing of wtp_top at the $corner corner in $mode mode"
puts $report ""
puts $report "Top netlist    $::env(FLAT_TOP_NETLIST)"
puts $report "Top SPEF       $::env(FLAT_TOP_SPEF)"
puts $report "Slice netlist  $::env(FLAT_SLICE_NETLIST)"
puts $report "Slice SPEF     $::env(FLAT_SLICE_SPEF), read at [join $slices {, }]"
puts $report "Constraints    $::env(FLAT_SDC), mode $mode"
puts $report ""
puts $report [join $results \n]
puts $report [join $arrival_lines \n]
puts $report "loaded drivers unannotated [llength $unannotated], partially annotated $partial, unloaded $unloaded"
puts $report "unconstrained endpoints [llength $unconstrained]"
puts $report "clock gates held open by SE [llength $held_gates], scan flops held on SI [dict size $held_scan_data]"
puts $report ""
foreach name $unconstrained {
    puts $report "unconstrained $name"
}
close $report
foreach {side name} $checks {
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance input_pin} -digits 1 >> $report_file
}

# Judge the corner and mode
set summary "[join $results {, }], [llength $unconstrained] unconstrained endpoints, [elapsed]"
if {[llength $failures] > 0} {
    fail [join $failures {, }] ", $summary, report in $report_file"
}
puts "$label: PASS, $summary"
