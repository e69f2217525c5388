# Top stage setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(TOP_BUILD)
set sdc_file $::env(TOP_SDC)
set_thread_count $::env(TOP_THREADS)

# Read the slow corner in three threshold flavours and the slice's view
set lib_dir $platform/lib/NLDM
foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
read_liberty $::env(SLICE_LIB)
