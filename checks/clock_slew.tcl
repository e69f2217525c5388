# Clock slew check

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set limit $::env(CLOCK_SLEW_LIMIT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix [dict get {slow SS typical TT fast FF} $corner]

# Read the cells of the corner
read_kit_corner $lib_dir $suffix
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
check_clock_slew "$corner $mode" $limit
