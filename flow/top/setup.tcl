# Top stage setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(TOP_BUILD)
set sdc_file $::env(TOP_SDC)
set_thread_count $::env(TOP_THREADS)

# Read each corner in three threshold flavours and the slice's view
# A stage that sets no corners works at the slow one alone. Each group is
# named with its release, since the kit holds a second, later release of the
# fast RVT SIMPLE group.
if {![info exists corners]} {
    set corners slow
}
set corner_suffix {slow SS typical TT fast FF}
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach corner $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner $corner]
    }
    set suffix [dict get $corner_suffix $corner]
    foreach flavour {R L SL} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${suffix}_nldm_$release.lib.gz
        }
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${suffix}_nldm_220123.lib
    }
    read_liberty {*}$corner_option $::env(SLICE_VIEWS)/wtp_slice_$corner.lib
}

# Read the wire values of the estimates
# A signal net that leaves its strip crosses the slices on M6 and M7 alone,
# since M1 to M5 are closed over them, so the estimates take those layers'
# values. The platform's signal value is that of the thin lower layers, 2.6
# times M7's resistance, and on it the repair of run t12 cut the crossings
# with buffers that could only stand in the channels, which sent the wires
# back round the slices. Clock trunks run on M5.
proc read_wire_rc {} {
    source $::platform/setRC.tcl
    set_wire_rc -signal -layers {M6 M7}
    set_wire_rc -clock -layer M5
}
