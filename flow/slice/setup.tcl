# Slice stage setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
set sdc_file $::env(SDC_FILE)
set_thread_count $::env(THREADS)

# Read each corner of the stage in three threshold flavours
# A stage that sets no corners works at the slow one alone. Each group is
# named with its release, since the kit holds a second, later release of the
# fast RVT SIMPLE group. The SRAMs have a typical view only, which every
# corner reads.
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
    read_liberty {*}$corner_option $lib_dir/fakeram_256x128.lib
    read_liberty {*}$corner_option $lib_dir/fakeram7_64x256.lib
}
