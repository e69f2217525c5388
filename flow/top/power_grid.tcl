# Top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the core's outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]

# Rails and local straps in the top's own rows
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# Add a pair of M6 straps along the north edge of the core
# The regular M6 straps end 7 um short of the core's north edge, where the
# TX port buffers and the merge's output registers stand, and those cells
# reached M6 over up to 7 um of the 0.12 um M5 straps. The pair stands as
# far from the north edge as the first pair from the south edge.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $core_height -offset [expr {$core_height - 2.7 - 0.384}] \
    -number_of_straps 1

# Mesh over the whole block
# M7 runs over the slices and meets their M6 supply pins. M8 and M9 carry
# no signals. M8 straps are at the layer's widest, 2 um, with the wide-metal
# spacing of 1 um between the nets. The deck allows M9 4 um at most, so each
# column of bumps stands over three M9 straps of its net, 7 um apart, which
# its 16 um pad covers nearly whole. With the straps 5.5 or 6 um apart the
# grid generator dropped one or two of the three without a message.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.7

# Find the middles of the slices' supply pins
set middles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "wtp_slice"} continue
    if {[$inst getOrient] ni {R0 MX}} {
        error "power_grid: [$inst getName] is [$inst getOrient], and the middle straps assume R0 or MX"
    }
    set pin_box [[lindex [[$master findMTerm VDD] getMPins] 0] getBBox]
    set middle [expr {(double([[$inst getBBox] xMin]) + double([$pin_box xMin] + [$pin_box xMax]) / 2) / $dbu}]
    if {[lsearch -real $middles $middle] < 0} {
        lappend middles $middle
    }
}

# Place the M7 straps
# The straps stand 5.4 um apart, VSS and VDD by turns from the core's west
# edge. Sign-off's drop analysis draws each slice's current at the middle
# of each of its M6 supply pins, and the 0.288 um pin (1.3 ohm/um) carries
# it to the nearest M7 straps of its net. With one strap of a net 0.9 um to
# one side of the middle, a slice dropped 1.8 mV more than with a strap of
# that net on either side. So four straps, 0.9 um apart, stand over each
# middle, each net 0.45 um to one side and 1.35 um to the other, in place of
# the regular straps that would leave less than 0.3 um between them.
set m7_width 0.544
set m7_step 5.4
set cluster {-1.35 VSS -0.45 VDD 0.45 VSS 1.35 VDD}
set keepout [expr {1.35 + $m7_width + 0.3}]
set straps {}
foreach middle [lsort -real $middles] {
    foreach {shift net} $cluster {
        lappend straps [list [expr {$middle + $shift}] $net]
    }
}
set net VSS
for {set x [expr {$core_x0 + $m7_step}]} {$x + $m7_width / 2 <= $core_x1} {set x [expr {$x + $m7_step}]} {
    set clear 1
    foreach middle $middles {
        if {abs($x - $middle) < $keepout} {
            set clear 0
        }
    }
    if {$clear} {
        lappend straps [list $x $net]
    }
    set net [expr {$net eq "VSS" ? "VDD" : "VSS"}]
}
foreach strap $straps {
    lassign $strap x net
    add_pdn_stripe -grid top -layer M7 -width $m7_width -nets $net -offset [expr {$x - $core_x0}] \
        -pitch [expr {$core_x1 - $core_x0}] -number_of_straps 1
}
puts "power_grid: [llength $straps] M7 straps, four over each of the slices' pin middles at [join [lmap x [lsort -real $middles] {format %.3f $x}] {, }] um"

# Place the bump columns
# Both rails share one array at a 50 um pitch, VDD and VSS by turns from
# column to column, so that no two bumps stand closer than 50 um. Sign-off
# draws each slice's current along the slice's centre line, so the columns
# straddle those lines, a VDD and a VSS column 25 um either side, and
# neither rail has to carry a slice's current further than the other. A
# pad keeps 8 um from the die's edges.
set bump_pitch 50.0
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set reference [lindex [lsort -real $middles] 0]
set spread 0.0
foreach middle $middles {
    set distance [expr {fmod($middle - $reference, $bump_pitch)}]
    if {$distance > $bump_pitch / 2} {
        set distance [expr {$distance - $bump_pitch}]
    }
    set spread [expr {$spread + $distance}]
}
set column_min [expr {max(8.0, $core_x0 + 9.0)}]
set column_max [expr {min($die_width - 8.0, $core_x1 - 9.0)}]
set first_column [expr {round(fmod($reference + $spread / [llength $middles] + $bump_pitch / 2, $bump_pitch) * 100) / 100.0}]
while {$first_column < $column_min} {
    set first_column [expr {$first_column + $bump_pitch}]
}
set columns [dict create VDD {} VSS {}]
for {set index 0} {$first_column + $index * $bump_pitch <= $column_max} {incr index} {
    set net [expr {$index % 2 ? "VSS" : "VDD"}]
    dict lappend columns $net [expr {$first_column + $index * $bump_pitch}]
}

# Put three M9 straps under each bump column
set bump_strap_offsets {-7.0 0.0 7.0}
foreach net {VDD VSS} {
    foreach x [dict get $columns $net] {
        foreach strap $bump_strap_offsets {
            add_pdn_stripe -grid top -layer M9 -width 4.0 -nets $net -offset [expr {$x + $strap - $core_x0}] \
                -pitch [expr {$core_x1 - $core_x0}] -number_of_straps 1
        }
    }
}

# Connect the layers
# The cut pitches keep the V6 and V8 arrays under wide straps at the
# kit's cut spacing, which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the slices' M6 supply pins to the M7 straps
set halo [list $::env(TOP_SLICE_HALO_X) $::env(TOP_SLICE_HALO_Y) $::env(TOP_SLICE_HALO_X) $::env(TOP_SLICE_HALO_Y)]
define_pdn_grid -macro -name slices -cells wtp_slice -voltage_domains CORE -halo $halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Write the bumps as power sources
# The rows are centred in the die, so both rails have bumps in the rows
# nearest the north and south edges. A bump pad covers about 16 um of its
# three straps, so each bump is five feed points on each strap for sign-off
# and one 16 um source for the router's own drop analysis.
set first_row [expr {fmod($die_height - 16, $bump_pitch) / 2 + 8}]
set sources [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} volts {0.63 0.0} {
    set points {}
    set bump_count 0
    set bumps [open $build_dir/bumps_$net.csv w]
    foreach x [dict get $columns $net] {
        for {set y $first_row} {$y + 8 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            foreach strap $bump_strap_offsets {
                foreach offset {-6 -3 0 3 6} {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $strap}] [expr {$y + $offset}]]
                }
            }
            puts $bumps [format "%.3f, %.3f, 16, %s" $x $y $volts]
            incr bump_count
        }
    }
    close $bumps
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts [format "power_grid: %d %s bumps in columns %s um, rows from y = %.3f um" $bump_count $net \
        [join [lmap x [dict get $columns $net] {format %.3f $x}] ", "] $first_row]
}
close $sources
puts "power_grid: bump sources written to $build_dir/power_sources.toml"

# Check that every supply shape is joined
# The top has no supply pins, since the bumps feed it, so the check takes
# the nets as they stand.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals
}
