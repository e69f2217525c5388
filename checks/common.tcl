# Procedures shared by the project's checks

# Read one corner of the kit's cells in the three threshold flavours
# Each group is named with its release, since the kit holds a second, later
# release of the fast RVT SIMPLE group.
proc read_kit_corner {lib_dir suffix} {
    foreach flavour {R L SL} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${suffix}_nldm_$release.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${suffix}_nldm_220123.lib
    }
}

# Read a top layout
# A database holds its LEF, and a DEF takes the kit's and the slice's.
proc read_top_layout {platform layout_file slice_lef} {
    if {[file extension $layout_file] eq ".odb"} {
        read_db $layout_file
        return
    }
    foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
            asap7sc7p5t_28_SL_1x_220121a.lef] {
        read_lef $platform/lef/$lef
    }
    read_lef $slice_lef
    read_def $layout_file
}

# Check the slew at every pin of the clock network against one limit
# The clock network takes in the tree's buffers and clock gates as well as
# the clock pins of registers, latches, SRAMs and slices. The worst pins are
# printed, and the session ends with status 1 if a pin is over the limit or
# no clock pin was found.
proc check_clock_slew {label limit} {
    set count 0
    set over {}
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        incr count
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
        puts [format "  %-70s %.1f ps" {*}$entry]
    }
    puts [format "clock slew %s: %d pins, worst %.1f ps at %s, %d over %s ps" \
        $label $count $worst $worst_pin [llength $over] $limit]
    if {[llength $over] > 0 || $count == 0} {
        exit 1
    }
}
