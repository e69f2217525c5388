# Top timing view of one corner

set flow_dir [file dirname [info script]]
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source $flow_dir/setup.tcl
set view_dir $::env(VIEW_DIR)
read_db $build_dir/final/wtp_top.odb
source $platform/setRC.tcl

# Read the router's own settings
set extraction_options {}
if {[info exists ::env(TOP_ROUTE_HOOK)]} {
    source $::env(TOP_ROUTE_HOOK)
}

# Copy the constraints without the port drivers
# The model would count the clock port's driving cell into every arc, and the
# chip gives each pin its own driver anyway.
file mkdir $view_dir
set input [open $sdc_file]
set constraints [read $input]
close $input
set view_sdc $view_dir/wtp_top_$corner.sdc
set output [open $view_sdc w]
foreach line [split $constraints "\n"] {
    if {[string match "set_driving_cell *" $line]} continue
    puts $output $line
}
close $output

# Time the view's mode on the extracted wires
set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options
write_spef $view_dir/wtp_top_$corner.spef
read_spef $view_dir/wtp_top_$corner.spef

# Write the model in a session of this corner alone
# With several corners loaded, every view would get the slow clock to output.
set model_file $view_dir/wtp_top_$corner.lib
write_timing_model -library_name wtp_top_$corner -cell_name wtp_top $model_file
source $flow_dir/../common/linked_arcs.tcl
puts "timing view: $corner in $model_file"
