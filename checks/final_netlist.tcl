# Final slice netlist for simulation

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(NETLIST_DEF)
set netlist_file $::env(NETLIST_FILE)

# Read the routed layout
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
        asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef] {
    read_lef $platform/lef/$lef
}
read_def $def_file
set block [ord::get_db_block]

# Drop the fill, tap and decap cells
# They have no logic pins, and the kit has simulation models of the R flavour
# only. The layout is not written back.
set dropped 0
foreach inst [$block getInsts] {
    if {[string match {FILLER*} [[$inst getMaster] getName]] ||
        [string match {TAPCELL*} [[$inst getMaster] getName]] ||
        [string match {DECAP*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "final netlist: dropped $dropped fill, tap and decap cells, kept [llength [$block getInsts]]"

# Write the netlist
write_verilog $netlist_file
puts "final netlist: wrote $netlist_file"
