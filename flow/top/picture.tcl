# Top layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(TOP_BUILD)
set stage $::env(PICTURE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# Draw the routed top without its supply grid
if {$stage eq "final"} {
    read_def $build_dir/final/wtp_top.def
    save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $::env(PICTURE_FILE)
} else {
    read_def $build_dir/$stage.def

    # Draw the cells without the grid, then the estimated congestion
    save_image -resolution 0.25 -display_option {Layers/* false} \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $build_dir/reports/${stage}_cells.png
    save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Instances/StdCells/* false} \
        -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
        $build_dir/reports/${stage}_congestion.png
}
