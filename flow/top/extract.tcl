# Top extraction in OpenROAD

# The router's own extraction cuts a long wire into many short segments,
# where OpenROAD's merges them up to 50 ohm, as sign-off extracts. On the
# upper row's crossings sign-off then read 28 ps more delay than the flow on
# one wire of 2.2 kohm and 32 fF, with the same resistance and capacitance
# (run t36), and the repairs on the routed top worked on the faster figures.
# The repairs and the final report take this extraction, with the kit's cut
# resistance.
set flow_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/../common/cut_resistance.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(EXTRACT_DEF)
set_cut_resistance $platform
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) from $::env(EXTRACT_DEF)"
