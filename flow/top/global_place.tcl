# Top global placement

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/scan.odb
read_sdc $sdc_file
set_dont_use $::env(TOP_DONT_USE_CELLS)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep the ingress registers in the south strip
set block [ord::get_db_block]
set south_group [$block findGroup south_strip]
set south_count 0
foreach inst [$block getInsts] {
    set module [lindex [split [$inst getName] .] 0]
    foreach pattern $::env(TOP_SOUTH_MODULES) {
        if {[string match $pattern $module]} {
            if {[$inst getGroup] eq "NULL"} {
                $south_group addInst $inst
            }
            incr south_count
            break
        }
    }
}

# Keep the gates that drive the slices' ingress pins there too
# Synthesis names only registers and clock gates by their module, and
# without this the output select of the upper ports settled in the
# channels and the north strip.
foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} {
        continue
    }
    foreach iterm [$slice getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$mterm getIoType] ne "INPUT" || ![string match in_* [$mterm getName]]} {
            continue
        }
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {[$driver isOutputSignal] && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
                $south_group addInst $inst
                incr south_count
            }
        }
    }
}

# Keep the logic ahead of the strip's registers and ready outputs there
# Walk back from each input of the strip's registers and clock gates, and
# from the ready outputs, through the gates up to a register, a port or a
# slice.
set pending {}
foreach inst [$south_group getInsts] {
    if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
        lappend pending $inst
    }
}
foreach port [$block getBTerms] {
    if {[string match in*_ready [$port getName]]} {
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pending [$iterm getInst]
            }
        }
    }
}
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} {
            continue
        }
        foreach driver [$net getITerms] {
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$driver isOutputSignal] && ![$master isSequential] && ![$master isBlock] && [$source getGroup] eq "NULL"} {
                $south_group addInst $source
                incr south_count
                lappend pending $source
            }
        }
    }
}
puts "global_place: $south_count cells kept in the south strip"

# Place the cells without the pins, then the pins by the cells
global_placement -skip_io -density $::env(TOP_PLACE_DENSITY)
source $flow_dir/pins.tcl

# Place again with the pins, driven by routability
# Timing-driven placement buffers the nets over the slices at points that
# only a slice covers, and legalization then sends those buffers round the
# slice through the channels. Without it the repair sees the wires as they
# will run, and the functional TNS after placement went from -6.2 ns to
# -2.7 ns.
global_placement -routability_driven -density $::env(TOP_PLACE_DENSITY)

estimate_parasitics -placement
set stage global_place
source $flow_dir/report.tcl
write_db $build_dir/global_place.odb
puts "global_place: saved $build_dir/global_place.odb"
