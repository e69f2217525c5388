# Final top netlist for simulation

source [file join [file dirname [info script]] common.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_file $::env(NETLIST_LAYOUT)
set netlist_file $::env(NETLIST_FILE)
set_thread_count $::env(NETLIST_THREADS)

# Read the routed layout
read_top_layout $platform $layout_file $::env(NETLIST_SLICE_LEF)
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
