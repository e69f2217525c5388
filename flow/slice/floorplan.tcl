# Slice floorplan

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

# Read the technology and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file
set_dont_use $::env(DONT_USE_CELLS)

# Add up cell and macro area
# Each plain flop counts as the scan flop that replaces it after this stage.
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core at the target utilization, about 4:3
# The core must be tall enough for the write buffer above the tag SRAMs with
# a halo between them, so a small netlist gets a taller core. The height
# steps by 2.16 um, eight rows and a whole number of M4 tracks, so that macros
# on either core edge keep their pins on the M4 tracks, and the width by
# 0.432 um, a whole number of sites and M5 tracks.
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set macro_halo $::env(MACRO_HALO)
set stack_height [expr {84.0 + 46.8 + 2 * $macro_halo}]
set core_height [expr {max(sqrt($core_area * $::env(CORE_ASPECT)), $stack_height)}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set core_margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_height / $core_width}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Find the SRAMs by their masters
set tag_rams {}
set data_rams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend tag_rams [$inst getName] }
        fakeram_256x128 { lappend data_rams [$inst getName] }
    }
}
set tag_rams [lsort $tag_rams]
set data_rams [lsort $data_rams]
if {[llength $tag_rams] != 2 || [llength $data_rams] != 5} {
    error "floorplan: expected 2 fakeram7_64x256 and 5 fakeram_256x128, found [llength $tag_rams] and [llength $data_rams]"
}
set tag_ram [lsearch -inline $tag_rams *tag*]
set translation_ram [lsearch -inline -not $tag_rams *tag*]
set header_ram [lsearch -inline $data_rams *header*]
if {$header_ram eq ""} {
    set header_ram [lindex $data_rams end]
}
set bank_rams [lsearch -all -inline -not -exact $data_rams $header_ram]
puts "floorplan: tag $tag_ram, translation $translation_ram, header $header_ram, banks $bank_rams"

# Place the tag and translation SRAMs in the south corners
# Their pins face each other across the compare and way-select logic.
set small_width 33.25
set small_height 46.8
place_macro -macro_name $tag_ram -location [list $core_left $core_bottom] -orientation MY -exact
place_macro -macro_name $translation_ram -location [list [expr {$core_right - $small_width}] $core_bottom] -orientation R0 -exact

# Place the write buffer as one group on the north edge
# The header store faces west into the release control, and the four banks
# face each other in pairs across two pin channels, so that their read data
# meet at the release mux between and below the channels.
set bank_width 16.72
set bank_height 84.0
set pin_channel $::env(PIN_CHANNEL)
set group_width [expr {5 * $bank_width + 2 * $pin_channel}]
set group_left [expr {$core_left + round(($core_width - $group_width) / 2 / 0.054) * 0.054}]
set group_bottom [expr {$core_top - $bank_height}]
set group_right [expr {$group_left + $group_width}]
if {$group_bottom < $core_bottom + $small_height + 2 * $macro_halo
        && ($group_left < $core_left + $small_width + $macro_halo
            || $group_right > $core_right - $small_width - $macro_halo)} {
    error "floorplan: the write buffer group meets the south SRAMs; the core is too narrow"
}
set x $group_left
set order [list $header_ram R0 [lindex $bank_rams 0] MY channel - \
    [lindex $bank_rams 1] R0 [lindex $bank_rams 2] MY channel - [lindex $bank_rams 3] R0]
foreach {name orientation} $order {
    if {$name eq "channel"} {
        set x [expr {$x + $pin_channel}]
        continue
    }
    place_macro -macro_name $name -location [list $x $group_bottom] -orientation $orientation -exact
    set x [expr {$x + $bank_width}]
}
foreach name [concat $tag_rams $data_rams] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Cut the rows around the SRAMs and add taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance $::env(TAP_DISTANCE) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pins.tcl
source $flow_dir/power.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
puts "floorplan: saved $build_dir/floorplan.odb"
