# Top layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(TOP_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $build_dir/placed.def

# Draw the cells without the grid, then the estimated congestion
save_image -resolution 0.25 -display_option {Layers/* false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/reports/placed_cells.png
save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Instances/StdCells/* false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $build_dir/reports/placed_congestion.png
