# Slice timing view of one corner

set flow_dir [file dirname [info script]]
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source $flow_dir/setup.tcl
read_db $build_dir/final/$design.odb
source $platform/setRC.tcl

# Copy the constraints without the port drivers
# The model would count the clock port's driving cell into every arc, and the
# top gives each slice pin its own driver anyway.
file mkdir $build_dir/views
set input [open $sdc_file]
set constraints [read $input]
close $input
set view_sdc $build_dir/views/${design}_$corner.sdc
set output [open $view_sdc w]
foreach line [split $constraints "\n"] {
    if {[string match "set_driving_cell *" $line]} continue
    puts $output $line
}
close $output

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/views/${design}_$corner.spef
read_spef $build_dir/views/${design}_$corner.spef

# Write the model in a session of this corner alone
# With several corners loaded, every view would get the slow clock to output.
set model_file $build_dir/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model_file
source $flow_dir/../common/linked_arcs.tcl
puts "timing view: $corner in $model_file"
