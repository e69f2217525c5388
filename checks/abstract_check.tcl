# Abstract against the layout it came from

set level $::env(CHECK_LEVEL)
set lef_file $::env(CHECK_LEF)
set label "abstract check $level"
set_thread_count $::env(CHECK_THREADS)

foreach file [list $::env(CHECK_LAYOUT) $lef_file] {
    if {![file readable $file]} {
        puts "$label: FAIL (cannot read $file)"
        exit 1
    }
}

# Read the layout's die and pins
# With CHECK_MASTER the layout is a level above, and the abstract is held to
# the cell of that name there, as the level above was built with it.
read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layout_pins {}
set layout_supplies {}
if {[info exists ::env(CHECK_MASTER)] && $::env(CHECK_MASTER) ne ""} {
    set master [[ord::get_db] findMaster $::env(CHECK_MASTER)]
    if {$master eq "NULL" || $master eq ""} {
        puts "$label: FAIL (no cell $::env(CHECK_MASTER) in $::env(CHECK_LAYOUT))"
        exit 1
    }
    set layout_name [$master getName]
    set layout_size [list [$master getWidth] [$master getHeight]]
    set layout_label "cell $layout_name in [file tail $::env(CHECK_LAYOUT)]"
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend layout_supplies $name
            continue
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set layout_pins $name [dict create direction [$mterm getIoType] shapes $shapes]
    }
} else {
    set die [$block getDieArea]
    set layout_name [$block getName]
    set layout_size [list [$die dx] [$die dy]]
    set layout_label [file tail $::env(CHECK_LAYOUT)]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend layout_supplies [$net getName]
        }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
            }
        }
        dict set layout_pins $name [dict create direction [$bterm getIoType] shapes $shapes]
    }
}

# Read the abstract's macro, size and pins
# Coordinates are taken to the layout's database units.
set macro ""
set size {}
set lef_pins {}
set lef_supplies {}
set unsupported {}
set pin ""
set in_port 0
set layer ""
set input [open $lef_file]
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        MACRO {
            set macro [lindex $words 1]
        }
        SIZE {
            if {$macro ne "" && $pin eq ""} {
                set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
            }
        }
        PIN {
            set pin [lindex $words 1]
            dict set lef_pins $pin [dict create direction "" use SIGNAL shapes {}]
        }
        DIRECTION {
            if {$pin ne ""} {
                dict set lef_pins $pin direction [lindex $words 1]
            }
        }
        USE {
            if {$pin ne "" && !$in_port} {
                dict set lef_pins $pin use [lindex $words 1]
            }
        }
        PORT {
            set in_port 1
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$in_port} {
                set shape [list $layer]
                foreach value [lrange $words 1 4] {
                    lappend shape [expr {round($value * $dbu)}]
                }
                dict set lef_pins $pin shapes [linsert [dict get $lef_pins $pin shapes] end $shape]
            }
        }
        POLYGON {
            if {$in_port} {
                lappend unsupported $pin
            }
        }
        END {
            if {$in_port} {
                set in_port 0
            } elseif {$pin ne "" && [lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
close $input

puts "$label: [dict size $layout_pins] signal pins in the layout, [dict size $lef_pins] pins in [file tail $lef_file]"

# Compare the size and the pin names
set faults {}
if {$macro ne $layout_name} {
    lappend faults "macro $macro, layout $layout_name"
}
if {$size ne $layout_size} {
    lappend faults [format "size %s, layout %s (database units of %d per um)" [join $size " by "] [join $layout_size " by "] $dbu]
}
foreach name [dict keys $lef_pins] {
    if {[dict get $lef_pins $name use] in {POWER GROUND}} {
        lappend lef_supplies $name
        dict unset lef_pins $name
    }
}
foreach name [dict keys $layout_pins] {
    if {![dict exists $lef_pins $name]} {
        lappend faults "pin $name missing from the abstract"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $layout_pins $name]} {
        lappend faults "pin $name not in the layout"
    }
}
if {[lsort $lef_supplies] ne [lsort $layout_supplies]} {
    lappend faults "supply pins [lsort $lef_supplies], layout [lsort $layout_supplies]"
}
foreach name $unsupported {
    lappend faults "pin $name has a polygon, which this check does not compare"
}

# Compare each pin's direction, layers and shapes
# Every layout shape must lie within an abstract shape of the pin on its
# layer, and every abstract shape must touch a layout shape of the pin, so
# that a pin may be drawn longer along its own wire but not moved.
proc covers {outer inner} {
    lassign $outer outer_layer x1 y1 x2 y2
    lassign $inner inner_layer u1 v1 u2 v2
    expr {$outer_layer eq $inner_layer && $x1 <= $u1 && $y1 <= $v1 && $x2 >= $u2 && $y2 >= $v2}
}

proc touches {first second} {
    lassign $first first_layer x1 y1 x2 y2
    lassign $second second_layer u1 v1 u2 v2
    expr {$first_layer eq $second_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}
}

set compared 0
foreach name [lsort -dictionary [dict keys $layout_pins]] {
    if {![dict exists $lef_pins $name]} continue
    incr compared
    set layout_pin [dict get $layout_pins $name]
    set lef_pin [dict get $lef_pins $name]
    if {[dict get $lef_pin direction] ne [dict get $layout_pin direction]} {
        lappend faults "pin $name direction [dict get $lef_pin direction], layout [dict get $layout_pin direction]"
    }
    if {[llength [dict get $layout_pin shapes]] == 0} {
        lappend faults "pin $name has no shape in the layout"
    }
    foreach shape [dict get $layout_pin shapes] {
        set found 0
        foreach outer [dict get $lef_pin shapes] {
            if {[covers $outer $shape]} {
                set found 1
                break
            }
        }
        if {!$found} {
            lappend faults "pin $name: layout shape [lindex $shape 0] ([lrange $shape 1 end]) not within the abstract's shapes"
        }
    }
    foreach shape [dict get $lef_pin shapes] {
        set found 0
        foreach inner [dict get $layout_pin shapes] {
            if {[touches $shape $inner]} {
                set found 1
                break
            }
        }
        if {!$found} {
            lappend faults "pin $name: abstract shape [lindex $shape 0] ([lrange $shape 1 end]) away from the layout's pin"
        }
    }
}

# Report
puts [format "%s: %s against %s, size %.3f by %.3f um, %d signal pins compared, supply pins %s" $label \
    [file tail $lef_file] $layout_label [expr {double([lindex $size 0]) / $dbu}] \
    [expr {double([lindex $size 1]) / $dbu}] $compared [lsort $lef_supplies]]
foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {[llength $faults] > 20} {
    puts "  and [expr {[llength $faults] - 20}] more"
}
if {[llength $faults] == 0 && $compared > 0} {
    puts "$label: PASS"
} else {
    puts "$label: FAIL ([llength $faults] faults)"
    exit 1
}
