# Top fill and final database

set flow_dir [file dirname [info script]]
set corners {slow fast}
source $flow_dir/setup.tcl
read_db $build_dir/lockup_clock.odb
source $platform/setRC.tcl

# Read the router's own settings
set extraction_options {}
if {[info exists ::env(TOP_ROUTE_HOOK)]} {
    source $::env(TOP_ROUTE_HOOK)
}

# Fill every gap in the rows
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# Check the route with the fill in place
file mkdir $build_dir/final
drt::check_drc -output_file $build_dir/reports/final_drc.rpt

# Save before extraction
# Extraction drops the router's metal patches, so the database is written
# first.
write_db $build_dir/final/wtp_top.odb
write_def $build_dir/final/wtp_top.def
write_verilog -remove_cells [get_lib_cells {FILLER* DECAP* TAPCELL*}] $build_dir/final/wtp_top.v

# Time the wires as sign-off extracts them (extract.tcl)
set ::env(EXTRACT_DEF) $build_dir/final/wtp_top.def
set ::env(EXTRACT_SPEF) $build_dir/final/wtp_top.spef
exec $::env(OPENROAD_EXE) -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
read_spef $build_dir/final/wtp_top.spef

# Read the constraints after the wires, as sign-off does (eco_hold.tcl)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set stage final
source $flow_dir/report.tcl
