# Synthesis of one level

lassign $argv top file_list sdc_file out_dir threads blackboxes
file mkdir $out_dir
set_thread_count $threads
puts "synth: $top from $file_list, constraints $sdc_file, $threads threads"

# Read the slow corner in three threshold flavours
# The standard cells come first, since the first library sets the time unit.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavour {R L SL} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}${flavour}VT_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Read the layers and cell outlines for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef

# Bar cells that scan or routing can't take
# Plain flops must have a scan twin, so only DFFHQN and the asynchronous
# DFFASRHQN of the reset synchronizers and the TAP stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* *_SRAM}

# Keep every register of the source
# Sign-off pairs registers with the RTL by name, so none may be joined or
# dropped as constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $list_file
set box_options {}
foreach box $blackboxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources
puts "synth: [llength $sources] source files"

# Constrain in the layout mode
set ::env(SDC_MODE) layout
read_sdc -read_dir /opt/signoff $sdc_file

# Count port delays from the registers' clock
# Sign-off takes port budgets from the mean clock arrival at the registers, so
# ports get no share of the clock tree. A given latency ends gatesyn's own
# estimate of the tree, which would else grant inputs its depth.
set_clock_latency 0 [all_clocks]

# Leave the chain ends untimed
# Until layout stitches the chains, each scan_in drives its lockup latch and
# scan_out directly, a path that the stitched chain replaces.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Keep the stage netlists as hints for the equivalence check
synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# Count cells with and without buffers and ties
set cells [get_cells *]
set buffers [get_cells -quiet -filter "is_buffer == 1" *]
set ties [get_cells -quiet -filter "ref_name =~ TIE*" *]
set macros [get_cells -quiet -filter "is_macro == 1" *]
set slvt [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]
set counts [open $out_dir/counts.txt w]
puts $counts "cells [llength $cells]"
puts $counts "macros [llength $macros]"
puts $counts "buffers [llength $buffers]"
puts $counts "ties [llength $ties]"
puts $counts "cells_without_buffers_and_ties [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]"
puts $counts "slvt [llength $slvt]"
close $counts
puts "synth: [llength $cells] cells, [llength $macros] macros, [llength $buffers] buffers, [llength $ties] ties, [llength $slvt] SLVT"
