# Top floorplan

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

# Read the technology, the slice and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_verilog $::env(NETLIST)
link_design wtp_top
read_sdc $sdc_file
set_dont_use $::env(TOP_DONT_USE_CELLS)

# Add up the top's own cell area
# Each plain flop counts as the scan flop of the same drive that replaces it
# after this stage. Registers are named by their module, so their share
# tells how much of the logic belongs in the north strip.
set north_modules $::env(TOP_NORTH_MODULES)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set register_area 0.0
set north_register_area 0.0
set slice_master ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set slice_master $master
        continue
    }
    regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} scan_name
    set master [$db findMaster $scan_name]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
        set register_area [expr {$register_area + $area}]
        set module [lindex [split [$inst getName] .] 0]
        if {$module in $north_modules} {
            set north_register_area [expr {$north_register_area + $area}]
        }
    }
}
if {$slice_master eq ""} {
    error "floorplan: the netlist holds no hardened slice"
}
set north_area [expr {$cell_area * $north_register_area / $register_area}]
set west_area [expr {$cell_area - $north_area}]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
puts [format "floorplan: top cells %.1f um2 with scan, %.1f um2 of them for the north strip" $cell_area $north_area]
puts [format "floorplan: slice %.3f x %.3f um" $slice_width $slice_height]

# Snap a height up to a row that also lies on the M6 grid
# The slice leaves every third M6 track free counted from its own origin, so
# its origin must sit on the top's M6 grid as well as on a row.
proc snap_row {y row_bottom} {
    set rows [expr {int(ceil(($y - $row_bottom) / 0.27 - 1e-6))}]
    while {fmod($row_bottom + $rows * 0.27 + 1e-6, 0.064) > 2e-6} {
        incr rows
    }
    return [expr {$row_bottom + $rows * 0.27}]
}

# Stack the rows of slices above the south strip
# Across, the slices step by a whole number of 1.728 um, where the site,
# M5 and M7 grids meet, and each channel is the least such step.
set inset_x $::env(TOP_CORE_INSET_X)
set inset_y $::env(TOP_CORE_INSET_Y)
set lower_y [snap_row [expr {$inset_y + $::env(TOP_SOUTH_STRIP)}] $inset_y]
set upper_y [snap_row [expr {$lower_y + $slice_height + $::env(TOP_CHANNEL_Y)}] $inset_y]
set column_pitch [expr {ceil(($slice_width + $::env(TOP_CHANNEL_X)) / 1.728 - 1e-6) * 1.728}]
set rows_top [expr {$upper_y + $slice_height}]
set slice_block_width [expr {2 * $column_pitch + $slice_width}]

# Size the strips for the top's cells
# The north strip grows a row at a time until it holds the north logic at
# the target utilization. The die is twice as wide as high, so the west
# strip follows, w = 2 (n + rows_top + inset_y) - 2 inset_x - slice_block_width,
# and must hold the rest of the logic.
set utilization $::env(TOP_STRIP_UTILIZATION)
set north 0.0
while 1 {
    set die_height [expr {$rows_top + $north + $inset_y}]
    set die_width [expr {2 * $die_height}]
    set west [expr {$die_width - 2 * $inset_x - $slice_block_width}]
    set north_room [expr {($die_width - 2 * $inset_x) * $north}]
    set west_room [expr {$west * ($rows_top - $inset_y)}]
    if {$west > 0 && $north_room * $utilization >= $north_area && $west_room * $utilization >= $west_area} {
        break
    }
    set north [expr {$north + 0.27}]
}
puts [format "floorplan: north strip %.2f um for %.0f um2, west strip %.2f um for %.0f um2, at %.0f%%" \
    $north $north_area $west $west_area [expr {100 * $utilization}]]
puts [format "floorplan: north strip filled to %.0f%%, west strip to %.0f%%" \
    [expr {100 * $north_area / $north_room}] [expr {100 * $west_area / $west_room}]]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]
source $platform/openRoad/make_tracks.tcl

source $flow_dir/place_slices.tcl

# Place the core reset synchronizers in the middle of the south strip
# Their outputs close the six ingress ready outputs at once on a reset, so
# they stand between the six ready pins, and the rest of the top takes a
# registered copy of the reset.
set ready_ports [get_ports in*_ready]
set reset_flops {}
foreach cell [get_fanin -to $ready_ports -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lappend reset_flops $inst
    foreach first [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells] {
        set first_inst [sta::sta_to_db_inst $first]
        if {$first_inst ne "NULL" && $first_inst ne $inst && [[$first_inst getMaster] isSequential]} {
            lappend reset_flops $first_inst
        }
    }
}
set reset_flops [lsort -unique $reset_flops]
set x [expr {$inset_x + round(($die_width / 2 - $inset_x) / 0.054) * 0.054}]
set y [expr {$inset_y + 0.27}]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == round($y * $dbu)} {
        set row_orient [$row getOrient]
    }
}
foreach inst $reset_flops {
    $inst setOrient $row_orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + 0.216}]
    puts "floorplan: [$inst getName] fixed in the south strip"
}

# Cut the rows around the slices and add taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance $::env(TOP_TAP_DISTANCE) \
    -halo_width_x $::env(TOP_SLICE_HALO_X) -halo_width_y $::env(TOP_SLICE_HALO_Y)
source $flow_dir/channel_rows.tcl

source $flow_dir/power_grid.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
puts "floorplan: saved $build_dir/floorplan.odb"
