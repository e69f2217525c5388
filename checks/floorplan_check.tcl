# Slice floorplan and scan check

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)

# Floorplan and scan targets
set target_utilization 54.0
set utilization_tolerance 2.0
set max_gap 12.0
set chain_count 8
set max_chain_spread 2.0
set signal_layers {M2 M3 M4 M5 M6}
set supply_layer M6
set lockup_master DLLx*_ASAP7_75t_*
set scan_flop_master SDFH*
set macro_pair fakeram7_64x256
set macro_group fakeram_256x128
set release_prefix u_release.

set checks 0
set failures 0

proc check {passed message} {
    global checks failures
    incr checks
    if {$passed} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

proc finish {} {
    global checks failures
    if {$failures == 0} {
        puts "floorplan-check: PASS ($checks checks)"
        exit 0
    }
    puts "floorplan-check: FAIL ($failures of $checks checks)"
    exit 1
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc box_text {box} {
    return [format "(%.3f %.3f) (%.3f %.3f)" [microns [lindex $box 0]] [microns [lindex $box 1]] \
        [microns [lindex $box 2]] [microns [lindex $box 3]]]
}

# Read the inputs
foreach file [list $def_file $config_file] {
    if {![file readable $file]} {
        puts "floorplan-check: cannot read $file"
        puts "floorplan-check: FAIL (no input)"
        exit 1
    }
}
puts "floorplan-check: $def_file with $config_file"

set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*([A-Z0-9_]+)\s*[:?]?=\s*(\S.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {CORE_UTILIZATION MACRO_HALO SCAN_CHAINS} {
    if {![dict exists $settings $name]} {
        puts "floorplan-check: $name is not set in $config_file"
        puts "floorplan-check: FAIL (no input)"
        exit 1
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_group.lef
read_lef $platform/lef/$macro_pair.lef
read_def $def_file

set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
}

# Utilization
puts "utilization"
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set configured [expr {100.0 * [dict get $settings CORE_UTILIZATION]}]
set measured [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check [expr {abs($configured - $target_utilization) <= $utilization_tolerance}] \
    [format "CORE_UTILIZATION %.1f%% in the flow settings, target %.0f%% +- %.0f" $configured $target_utilization $utilization_tolerance]
check [expr {abs($measured - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization %.1f%% of the core (cells %.1f um2, macros %.1f um2, core %.1f um2), target %.0f%% +- %.0f" \
        $measured $cell_area $macro_area $core_area $target_utilization $utilization_tolerance]

# Macro boxes and pin sides
proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {inner outer} {
    lassign $inner ax0 ay0 ax1 ay1
    lassign $outer bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# Find the edge that most signal pins of a macro lie on
proc pin_side {inst} {
    lassign [inst_box $inst] x0 y0 x1 y1
    set counts [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list west [expr {$cx - $x0}] east [expr {$x1 - $cx}] south [expr {$cy - $y0}] north [expr {$y1 - $cy}]]
        set side west
        foreach {name distance} $distances {
            if {$distance < [dict get $distances $side]} {
                set side $name
            }
        }
        dict incr counts $side
    }
    set best west
    dict for {side count} $counts {
        if {$count > [dict get $counts $best]} {
            set best $side
        }
    }
    return $best
}

# Measure the free space in front of a macro side, up to the core edge
proc space_in_front {inst side} {
    global core_box macros
    lassign [inst_box $inst] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    switch $side {
        west  { set space [expr {$x0 - $cx0}] }
        east  { set space [expr {$cx1 - $x1}] }
        south { set space [expr {$y0 - $cy0}] }
        north { set space [expr {$cy1 - $y1}] }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [inst_box $other] ox0 oy0 ox1 oy1
        set rows_meet [expr {$oy0 < $y1 && $y0 < $oy1}]
        set columns_meet [expr {$ox0 < $x1 && $x0 < $ox1}]
        if {$side eq "west" && $rows_meet && $ox1 <= $x0} { set space [expr {min($space, $x0 - $ox1)}] }
        if {$side eq "east" && $rows_meet && $ox0 >= $x1} { set space [expr {min($space, $ox0 - $x1)}] }
        if {$side eq "south" && $columns_meet && $oy1 <= $y0} { set space [expr {min($space, $y0 - $oy1)}] }
        if {$side eq "north" && $columns_meet && $oy0 >= $y1} { set space [expr {min($space, $oy0 - $y1)}] }
    }
    return $space
}

# Find the routing layer of a macro pin
proc pin_layer {iterm} {
    global block
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$block findTrackGrid $layer] ne "NULL"} {
                return $layer
            }
        }
    }
    return ""
}

# Macros
puts "macros"
set pair {}
set group {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    puts [format "  %-24s %-16s %-3s %s pins %s" [$inst getName] $master [$inst getOrient] \
        [box_text [inst_box $inst]] [pin_side $inst]]
    if {$master eq $macro_pair} {
        lappend pair $inst
    } elseif {$master eq $macro_group} {
        lappend group $inst
    }
}
check [expr {[llength $pair] == 2 && [llength $group] == 5}] \
    "[llength $pair] $macro_pair and [llength $group] $macro_group, expected 2 and 5"

# Check legality: placed, inside the core, apart, pins on tracks
foreach inst $macros {
    set name [$inst getName]
    set box [inst_box $inst]
    check [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}] "$name is placed ([$inst getPlacementStatus])"
    check [inside $box $core_box] "$name lies inside the core"
    set overlapping {}
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [inst_box $other]]} {
            lappend overlapping [$other getName]
        }
    }
    check [expr {[llength $overlapping] == 0}] "$name overlaps no other macro $overlapping"

    set off_track 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set layer [pin_layer $iterm]
        if {$layer eq ""} continue
        set grid [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        incr pins
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set center [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [$grid getGridY]
        } else {
            set center [expr {([$box xMin] + [$box xMax]) / 2}]
            set tracks [$grid getGridX]
        }
        if {[lsearch -sorted -integer -exact $tracks $center] < 0} {
            incr off_track
        }
    }
    check [expr {$pins > 0 && $off_track == 0}] "$name has $off_track of $pins signal pins off their layer's tracks"
}

# Check the keep-outs: no row within the halo of a macro
# Global placement may still leave cells in a keep-out, which legalization
# clears, so cells are held to it only once every cell stands on a row.
set row_origins [dict create]
foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
}
set off_row 0
foreach cell $cells {
    if {![dict exists $row_origins [lindex [$cell getLocation] 1]]} {
        incr off_row
    }
}
set legal [expr {$off_row == 0}]
if {!$legal} {
    puts "  placement not legalized ($off_row cells off the rows), so cells are not held to the keep-outs"
}
check [expr {$halo > 0}] [format "MACRO_HALO %.3f um in the flow settings" [microns $halo]]
foreach inst $macros {
    lassign [inst_box $inst] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
    set rows_inside 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keep_out]} {
            incr rows_inside
        }
    }
    set instance_halo [$inst getHalo]
    if {$instance_halo ne "NULL"} {
        set smallest [expr {min([$instance_halo xMin], [$instance_halo yMin], [$instance_halo xMax], [$instance_halo yMax])}]
        check [expr {$smallest >= $halo}] [format "[$inst getName] has a halo of %.3f um" [microns $smallest]]
    }
    check [expr {$rows_inside == 0}] "[$inst getName] has $rows_inside rows within its halo"
    if {$legal} {
        set cells_inside 0
        foreach cell $cells {
            if {[overlaps [inst_box $cell] $keep_out]} {
                incr cells_inside
            }
        }
        check [expr {$cells_inside == 0}] "[$inst getName] has $cells_inside cells within its halo"
    }
}

# Check that each macro meets the core edge or a neighbour within the channel limit
set limit [expr {round($max_gap * $dbu)}]
foreach inst $macros {
    lassign [inst_box $inst] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    set nearest [expr {min($x0 - $cx0, $cx1 - $x1, $y0 - $cy0, $cy1 - $y1)}]
    set toward core
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [inst_box $other] ox0 oy0 ox1 oy1
        if {$oy0 < $y1 && $y0 < $oy1} {
            set gap [expr {max($ox0 - $x1, $x0 - $ox1)}]
        } elseif {$ox0 < $x1 && $x0 < $ox1} {
            set gap [expr {max($oy0 - $y1, $y0 - $oy1)}]
        } else {
            continue
        }
        if {$gap < $nearest} {
            set nearest $gap
            set toward [$other getName]
        }
    }
    check [expr {$nearest <= $limit}] [format "[$inst getName] is %.3f um from %s, at most %.0f um" \
        [microns $nearest] [expr {$toward eq "core" ? "the core edge" : $toward}] $max_gap]
}

# Check that the write buffer stands as one row of channels no wider than the limit
set group [lsort -command {apply {{a b} {expr {[lindex [inst_box $a] 0] - [lindex [inst_box $b] 0]}}}} $group]
for {set index 1} {$index < [llength $group]} {incr index} {
    set left [inst_box [lindex $group [expr {$index - 1}]]]
    set right [inst_box [lindex $group $index]]
    set gap [expr {[lindex $right 0] - [lindex $left 2]}]
    set same_row [expr {[lindex $left 1] < [lindex $right 3] && [lindex $right 1] < [lindex $left 3]}]
    check [expr {$same_row && $gap >= 0 && $gap <= $limit}] \
        [format "write buffer channel between [[lindex $group [expr {$index - 1}]] getName] and [[lindex $group $index] getName] is %.3f um" [microns $gap]]
}

# Orientation
puts "macro orientation"
set pin_clearance [expr {2 * $halo}]
if {[llength $pair] == 2} {
    set pair [lsort -command {apply {{a b} {expr {[lindex [inst_box $a] 0] - [lindex [inst_box $b] 0]}}}} $pair]
    lassign $pair west_macro east_macro
    foreach inst $pair {
        set distance [expr {[lindex [inst_box $inst] 1] - [lindex $core_box 1]}]
        check [expr {$distance <= $limit}] [format "[$inst getName] stands %.3f um from the south edge" [microns $distance]]
    }
    check [expr {[pin_side $west_macro] eq "east" && [pin_side $east_macro] eq "west"}] \
        "the $macro_pair pair faces each other: [$west_macro getName] pins [pin_side $west_macro], [$east_macro getName] pins [pin_side $east_macro]"
}

# Find the release logic's extent, the middle 90% of its cells each way
set xs {}
set ys {}
foreach cell $cells {
    if {[string first $release_prefix [$cell getName]] == 0} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
set count [llength $xs]
check [expr {$count > 0}] "release logic found ($count cells named $release_prefix*)"
if {$count > 0} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set release_box [list [lindex $xs [expr {$count / 20}]] [lindex $ys [expr {$count / 20}]] \
        [lindex $xs [expr {$count * 19 / 20}]] [lindex $ys [expr {$count * 19 / 20}]]]
    puts "  release logic spans [box_text $release_box]"
    foreach inst $group {
        lassign [inst_box $inst] x0 y0 x1 y1
        set distance [expr {[lindex $core_box 3] - $y1}]
        check [expr {$distance <= $limit}] [format "[$inst getName] stands %.3f um from the north edge" [microns $distance]]
        set side [pin_side $inst]
        switch $side {
            south   { set facing 1 }
            west    { set facing [expr {[lindex $release_box 0] < $x0}] }
            east    { set facing [expr {[lindex $release_box 2] > $x1}] }
            default { set facing 0 }
        }
        set space [space_in_front $inst $side]
        check [expr {$facing && $space >= $pin_clearance}] \
            [format "[$inst getName] pins face %s toward the release logic with %.3f um free in front" $side [microns $space]]
    }
}

# Pin sides
puts "pin sides"
proc port_side {bterm} {
    global die_box
    lassign $die_box dx0 dy0 dx1 dy1
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set distances [list west [expr {[$box xMin] - $dx0}] east [expr {$dx1 - [$box xMax]}] \
                south [expr {[$box yMin] - $dy0}] north [expr {$dy1 - [$box yMax]}]]
            set side west
            foreach {name distance} $distances {
                if {$distance < [dict get $distances $side]} {
                    set side $name
                }
            }
            if {$side ni $sides} {
                lappend sides $side
            }
        }
    }
    return $sides
}

set rules {
    in_*      {south}
    out_*     {north}
    atsreq_*  {north}
    atscpl_*  {north}
    inv_*     {north}
    cfg_*     {west}
    evt_*     {west}
    mbist_*   {west}
    scan_*    {west east}
    test_mode {west east}
}
set misplaced {}
set checked 0
set others {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set sides [port_side $bterm]
    set allowed ""
    foreach {pattern sides_allowed} $rules {
        if {[string match $pattern $name]} {
            set allowed $sides_allowed
            break
        }
    }
    if {$allowed eq ""} {
        dict lappend others [join $sides /] $name
        continue
    }
    incr checked
    if {[llength $sides] != 1 || [lindex $sides 0] ni $allowed} {
        lappend misplaced "$name on [expr {$sides eq {} ? {no edge} : [join $sides /]}], expected [join $allowed { or }]"
    }
}
foreach line [lrange $misplaced 0 9] {
    puts "        $line"
}
check [expr {$checked > 0 && [llength $misplaced] == 0}] "[llength $misplaced] of $checked interface pins on the wrong edge"
dict for {side names} $others {
    puts "  other pins on $side: [join $names { }]"
}

# Routing layers
puts "routing layers"
set wrong_layer {}
set supply_pins 0
set supply_wrong {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                incr supply_pins
                if {$layer ne $supply_layer} {
                    lappend supply_wrong "[$bterm getName] on $layer"
                }
            } elseif {$layer ni $signal_layers} {
                lappend wrong_layer "[$bterm getName] on $layer"
            }
        }
    }
}
check [expr {[llength $wrong_layer] == 0}] "signal pins on [join $signal_layers ,] only [lrange $wrong_layer 0 4]"
check [expr {$supply_pins > 0 && [llength $supply_wrong] == 0}] "$supply_pins supply pin shapes, all on $supply_layer [lrange $supply_wrong 0 4]"

# Check every supply shape and obstruction stays at or below the top signal layer
set top_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr above
    }
}
check [expr {$above == 0}] "$above supply shapes or obstructions above [lindex $signal_layers end]"

# Read the signal routes, if any, from the DEF text
set routed_layers [dict create]
set stream [open $def_file]
set in_nets 0
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*NETS\s+\d+} $line]} {
        set in_nets 1
    } elseif {[regexp {^\s*END\s+NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
            dict incr routed_layers $layer
        }
    }
}
close $stream
if {[dict size $routed_layers] == 0} {
    puts "  no signal routes in this DEF, pins and supply checked only"
} else {
    set outside {}
    dict for {layer count} $routed_layers {
        if {$layer ni $signal_layers} {
            lappend outside "$layer ($count)"
        }
    }
    check [expr {[llength $outside] == 0}] "signal routes on [join [dict keys $routed_layers] ,], outside [join $signal_layers ,]: $outside"
}

# Check that every third M6 track over the slice is left to the top
if {[dict exists $settings M6_RESERVED_PHASE]} {
    set m6 [$tech findLayer M6]
    set tracks [$block findTrackGrid $m6]
    set reserved 0
    set strap_blocked 0
    set open_tracks 0
    set obstruction_boxes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6} {
            lappend obstruction_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set strap_boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $m6} {
                    set strap_width [expr {[$box yMax] - [$box yMin]}]
                    set reach [expr {[$m6 getWidth] / 2 + [$m6 getSpacing $strap_width [expr {[$box xMax] - [$box xMin]}]]}]
                    lappend strap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $reach]
                }
            }
        }
    }
    set phase [dict get $settings M6_RESERVED_PHASE]
    set index 0
    foreach y [$tracks getGridY] {
        if {$index % 3 == $phase} {
            set covered 0
            foreach box $obstruction_boxes {
                if {[lindex $box 1] <= $y && $y <= [lindex $box 3]
                        && [lindex $box 0] <= [lindex $die_box 0] && [lindex $box 2] >= [lindex $die_box 2]} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                # Count a track as blocked where the spacing to a wide strap,
                # from the layer's spacing table, leaves no room for a wire.
                foreach box $strap_boxes {
                    set reach [lindex $box 4]
                    if {[lindex $box 1] < $y + $reach && $y - $reach < [lindex $box 3]} {
                        set covered 2
                        break
                    }
                }
            }
            switch $covered {
                1 { incr reserved }
                2 { incr strap_blocked }
                default { incr open_tracks }
            }
        }
        incr index
    }
    check [expr {$reserved > 0 && $open_tracks == 0}] \
        "every third M6 track kept from the slice: $reserved reserved, $strap_blocked beside supply straps, $open_tracks open"
}

# Trace the scan chains through the SI pins
puts "scan chains"

# Collect the pins that a net reaches through buffers and inverters
# A cell with one signal input and one output is taken as a buffer, or as an
# inverter where its name says so, and each sink carries its inversion count.
proc net_sinks {net} {
    set sinks {}
    set pending [list $net 0]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current inversions]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set inputs 0
            set outputs {}
            foreach pin [$inst getITerms] {
                if {[$pin getSigType] in {POWER GROUND}} continue
                if {[[$pin getMTerm] getIoType] eq "INPUT"} {
                    incr inputs
                } elseif {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
                    lappend outputs $pin
                }
            }
            if {$inputs == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isBlock]} {
                set next [[lindex $outputs 0] getNet]
                if {$next ne "NULL"} {
                    set inverting [regexp {INV} [[$inst getMaster] getName]]
                    lappend pending $next [expr {$inversions + $inverting}]
                }
            } else {
                lappend sinks [list $iterm $inversions]
            }
        }
    }
    return [list $sinks [dict keys $seen]]
}

set scan_flops [dict create]
foreach cell $cells {
    if {[string match $scan_flop_master [[$cell getMaster] getName]]} {
        dict set scan_flops [$cell getName] 0
    }
}
check [expr {[dict get $settings SCAN_CHAINS] == $chain_count}] "SCAN_CHAINS [dict get $settings SCAN_CHAINS] in the flow settings, expected $chain_count"

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        check 0 "chain $chain has scan_in\[$chain\] and scan_out\[$chain\]"
        continue
    }
    set net [$input getNet]
    set length 0
    set problem ""
    set first ""
    set last ""
    set lockup ""
    while {$problem eq "" && $lockup eq ""} {
        lassign [net_sinks $net] sinks
        set next {}
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" && [string match $scan_flop_master $master]} {
                lappend next $iterm
            } elseif {$pin eq "D" && [string match $lockup_master $master]} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} {
            set problem "[llength $next] scan inputs after [expr {$last eq {} ? "scan_in\[$chain\]" : $last}]"
            break
        }
        set inst [[lindex $next 0] getInst]
        set name [$inst getName]
        if {[string match $lockup_master [[$inst getMaster] getName]]} {
            set lockup $inst
            break
        }
        if {![dict exists $scan_flops $name]} {
            set problem "$name is not a scan flop of this slice"
        } elseif {[dict get $scan_flops $name] != 0} {
            set problem "$name is reached twice"
        } else {
            dict set scan_flops $name [expr {$chain + 1}]
            incr length
            if {$first eq ""} {
                set first $name
            }
            set last $name
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set problem "$name drives nothing from QN"
            }
        }
    }
    if {$problem eq ""} {
        set lockup_net [[$lockup findITerm Q] getNet]
        lassign [net_sinks $lockup_net] sinks nets
        set reaches 0
        foreach reached $nets {
            foreach bterm [$reached getBTerms] {
                if {$bterm eq $output} {
                    set reaches 1
                }
            }
        }
        if {!$reaches} {
            set problem "lockup [$lockup getName] does not drive scan_out\[$chain\]"
        }
    }
    if {$problem ne ""} {
        check 0 "chain $chain: $problem"
        continue
    }
    lappend lengths $length
    check 1 "chain $chain: scan_in\[$chain\] -> $length flops ($first ... $last) -> [$lockup getName] ([[$lockup getMaster] getName]) -> scan_out\[$chain\]"
}

set unchained 0
dict for {name chain} $scan_flops {
    if {$chain == 0} {
        incr unchained
    }
}
check [expr {[dict size $scan_flops] > 0 && $unchained == 0}] "$unchained of [dict size $scan_flops] scan flops on no chain"
if {[llength $lengths] == $chain_count} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
    check [expr {$spread <= $max_chain_spread}] [format "chain lengths %d to %d differ by %.2f%%, at most %.0f%%" \
        $shortest $longest $spread $max_chain_spread]
}

# Check that scan_en reaches every scan flop
set enable [$block findBTerm scan_en]
set enabled 0
set inverted 0
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    lassign [net_sinks [$enable getNet]] sinks
    foreach sink $sinks {
        lassign $sink iterm inversions
        if {[[$iterm getMTerm] getName] eq "SE" && [dict exists $scan_flops [[$iterm getInst] getName]]} {
            if {$inversions % 2 == 0} {
                incr enabled
            } else {
                incr inverted
            }
        }
    }
}
check [expr {$enabled == [dict size $scan_flops]}] \
    "scan_en reaches SE of $enabled of [dict size $scan_flops] scan flops, $inverted more inverted"

finish
