# Slice fill and final database

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Put the listed clock drivers in SLVT (clock_drivers.tcl)
set input [open $build_dir/clock_drivers.txt]
set swaps [split [string trim [read $input]] "\n"]
close $input
foreach line $swaps {
    if {$line eq ""} continue
    lassign $line name master faster
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "final: clock driver $name is not a $master"
    }
    $inst swapMaster [[ord::get_db] findMaster $faster]
    puts "final: clock driver $name $master to $faster"
}

# Fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check the route with the fill in place
file mkdir $build_dir/final
drt::check_drc -output_file $build_dir/reports/final_drc.rpt

# Save before extraction
# Extraction drops the router's metal patches, so the database is written
# first.
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells [get_lib_cells {FILLER* DECAP* TAPCELL*}] $build_dir/final/$design.v

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
read_spef $build_dir/final/$design.spef
set stage final
source $flow_dir/report.tcl
