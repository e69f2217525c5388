# Start utilization

set floorplan_file $::env(START_FLOORPLAN)
set netlist_file $::env(START_NETLIST)
set figures_file $::env(START_FIGURES)
set_thread_count 4

file delete -force $figures_file
foreach file [list $floorplan_file $netlist_file] {
    if {![file readable $file]} {
        puts "start utilization: cannot read $file"
        exit 1
    }
}
puts "start utilization: $floorplan_file with $netlist_file"
read_db $floorplan_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the scan twin of a plain flop
# Scan swap follows the floorplan, so each plain flop counts at the area of
# the scan flop of the same drive that replaces it.
proc scan_master {master} {
    global db
    if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} scan_name]} {
        set scan [$db findMaster $scan_name]
        if {$scan ne "NULL"} {
            return $scan
        }
    }
    return $master
}

proc area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Add up the floorplan's instances, physical cells aside
set floorplan_cells 0
set floorplan_macros 0
set floorplan_cell_area 0.0
set floorplan_macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr floorplan_macros
        set floorplan_macro_area [expr {$floorplan_macro_area + [area $master]}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr floorplan_cells
    set floorplan_cell_area [expr {$floorplan_cell_area + [area [scan_master $master]]}]
}

# Add up the synthesized netlist by its instance lines
set netlist_cells 0
set netlist_macros 0
set netlist_cell_area 0.0
set netlist_macro_area 0.0
set unknown {}
set stream [open $netlist_file]
while {[gets $stream line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $line -> master_name instance]} continue
    if {$master_name in {module input output inout wire reg assign}} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        dict incr unknown $master_name
        continue
    }
    if {[$master isBlock]} {
        incr netlist_macros
        set netlist_macro_area [expr {$netlist_macro_area + [area $master]}]
    } else {
        incr netlist_cells
        set netlist_cell_area [expr {$netlist_cell_area + [area [scan_master $master]]}]
    }
}
close $stream

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($netlist_cell_area + $netlist_macro_area) / $core_area}]
set cell_share [expr {100.0 * $netlist_cell_area / $core_area}]
set free_area [expr {$core_area - $netlist_macro_area}]
set outside [expr {$free_area > 0 ? 100.0 * $netlist_cell_area / $free_area : 0.0}]
puts [format "start utilization: netlist %d cells %.1f um2 with scan, %d macros %.1f um2" \
    $netlist_cells $netlist_cell_area $netlist_macros $netlist_macro_area]
puts [format "start utilization: floorplan %d cells %.1f um2 with scan, %d macros %.1f um2, core %.3f x %.3f um" \
    $floorplan_cells $floorplan_cell_area $floorplan_macros $floorplan_macro_area \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "start utilization: %.1f%% of the core, standard cells %.1f%%, cells outside the macros %.1f%%" \
    $utilization $cell_share $outside]
dict for {name count} $unknown {
    puts "start utilization: $count instances of $name, which no library holds"
}

# Write the figures for the layout report
set figures [open $figures_file w]
foreach name {netlist_cells netlist_macros netlist_cell_area netlist_macro_area floorplan_cells floorplan_macros
        floorplan_cell_area floorplan_macro_area core_box core_area utilization cell_share outside} {
    puts $figures [list $name [set $name]]
}
puts $figures [list unknown_masters [dict size $unknown]]
close $figures
puts "start utilization: figures in $figures_file"
