# Final top netlist for simulation

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_file $::env(NETLIST_LAYOUT)
set netlist_file $::env(NETLIST_FILE)
set_thread_count $::env(NETLIST_THREADS)

# Read the routed layout
# A database holds its LEF, and a DEF takes the kit's and the slice's.
if {[file extension $layout_file] eq ".odb"} {
    read_db $layout_file
} else {
    foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
            asap7sc7p5t_28_SL_1x_220121a.lef] {
        read_lef $platform/lef/$lef
    }
    read_lef $::env(NETLIST_SLICE_LEF)
    read_def $layout_file
}
set block [ord::get_db_block]

# Drop the cells with supply pins alone
# Fill, tap and decap cells have no logic pins, and the kit has simulation
# models of the R flavour only. The layout is not written back.
set logic [dict create]
set dropped 0
set kept_slices 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr kept_slices
        continue
    }
    if {![dict exists $logic [$master getName]]} {
        dict set logic [$master getName] 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                dict set logic [$master getName] 1
            }
        }
    }
    if {![dict get $logic [$master getName]]} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "top netlist: dropped $dropped cells without logic pins, kept [llength [$block getInsts]] with $kept_slices slices"

# Write the netlist
write_verilog $netlist_file
puts "top netlist: wrote $netlist_file"
