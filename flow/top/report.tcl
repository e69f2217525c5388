# Stage report

file mkdir $build_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the top's own cells and the slices
# Taps and endcaps are physical only and stay out of every count.
set cells 0
set slices 0
set buffers 0
set slvt 0
set flops 0
set cell_area 0.0
set slice_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        incr slices
        set slice_area [expr {$slice_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match BUF* $name] || [string match TIE* $name]} {
        incr buffers
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[regexp {^(SDFH|DFF)} $name]} {
        incr flops
    }
}

# Measure the free area outside the slices
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set free_area [expr {$core_area - $slice_area}]

set lines [list "stage $stage" \
    "standard_cells $cells" \
    "flops $flops" \
    "slices $slices" \
    "instances [expr {$cells + $slices}]" \
    "instances_without_buffers_and_ties [expr {$cells + $slices - $buffers}]" \
    [format "cell_area %.1f um2" $cell_area] \
    [format "slvt_share %.1f%%" [expr {100.0 * $slvt / $cells}]] \
    [format "utilization %.1f%%" [expr {100 * ($cell_area + $slice_area) / $core_area}]] \
    [format "utilization_outside_slices %.1f%%" [expr {100 * $cell_area / $free_area}]] \
    [format "setup_wns %.1f ps" [worst_slack -max]] \
    [format "setup_tns %.1f ps" [total_negative_slack -max]] \
    [format "hold_wns %.1f ps" [worst_slack -min]]]
if {[llength $corners] > 1} {
    foreach corner $corners {
        lappend lines [format "hold_wns_$corner %.1f ps" [worst_slack -min -corner $corner]]
    }
}
set summary [open $build_dir/reports/$stage.txt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/reports/${stage}_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${stage}_electrical.txt
