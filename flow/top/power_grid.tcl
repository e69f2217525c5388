# Top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and local straps in the top's own rows
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# Mesh over the whole block
# M7 runs over the slices and meets their M6 supply pins. M8 and M9 carry
# no signals. M8 straps are at the layer's widest, 2 um, with the wide-metal
# spacing of 1 um between the nets. The deck allows M9 4 um at most, so each
# column of bumps stands over three M9 straps of its net, 7 um apart, which
# its 16 um pad covers nearly whole. With the straps 5.5 or 6 um apart the
# grid generator dropped one or two of the three without a message.
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 5.4
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_x1 [expr {double([[$block getCoreArea] xMax]) / $dbu}]

# M7 straps at the middle of the slices' supply pins
# Sign-off's drop analysis draws each slice's current at the middle of each
# of its M6 supply pins, and the pin carries it to the nearest M7 strap of
# its net. With the straps 10.8 um apart, up to 5.2 um of the 0.288 um pin
# (about 7 ohm) lay between them, and the middles were the worst points of
# the top (run t32). Where no strap of a net stands within 0.5 um of a
# column's middle, one is added as near it as the other straps allow, with
# at least 0.3 um between straps. The grid generator puts the first VSS
# strap at the offset and the first VDD strap half a pitch after it.
set straps [dict create VDD {} VSS {}]
for {set x [expr {$core_x0 + $m7_offset}]} {$x < $core_x1} {set x [expr {$x + $m7_pitch}]} {
    dict lappend straps VSS $x
    dict lappend straps VDD [expr {$x + $m7_pitch / 2}]
}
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
set added 0
foreach middle [lsort -real $middles] {
    foreach net {VDD VSS} {
        set nearest 1e9
        foreach x [dict get $straps $net] {
            set nearest [expr {min($nearest, abs($x - $middle))}]
        }
        if {$nearest <= 0.5} continue
        foreach shift {0 -0.45 0.45 -0.9 0.9 -1.35 1.35} {
            set x [expr {$middle + $shift}]
            set clear 1
            foreach other [concat [dict get $straps VDD] [dict get $straps VSS]] {
                if {abs($other - $x) < $m7_width + 0.3} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            add_pdn_stripe -grid top -layer M7 -width $m7_width -nets $net -offset [expr {$x - $core_x0}] \
                -pitch [expr {$core_x1 - $core_x0}] -number_of_straps 1
            dict lappend straps $net $x
            puts [format "power_grid: %s M7 strap at x = %.3f um, %.3f um from the slices' pin middle at %.3f um" $net $x [expr {abs($shift)}] $middle]
            incr added
            break
        }
    }
}
set bump_strap_offsets {-7.0 0.0 7.0}
foreach net {VDD VSS} first_x {25 50} {
    foreach strap $bump_strap_offsets {
        add_pdn_stripe -grid top -layer M9 -width 4.0 -nets $net -pitch 50 -offset [expr {$first_x + $strap - $core_x0}]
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
# Bumps stand at a 50 um pitch for each net, the VSS array offset by half a
# pitch in both directions. The rows are centred in the die, so that both
# nets have a row within 42 um of the north and south edges. A bump pad
# covers about 16 um of its three straps, so each bump is five feed points
# on each strap for sign-off and one 16 um source for the router's own drop
# analysis.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set first_row [expr {fmod($die_height - 16, 25) / 2 + 8}]
set sources [open $build_dir/power_sources.toml w]
set bump_count 0
foreach net {VDD VSS} first_x {25 50} first_y [list [expr {$first_row + 25}] $first_row] volts {0.63 0.0} {
    set points {}
    set bumps [open $build_dir/bumps_$net.csv w]
    for {set x $first_x} {$x + 8 <= $die_width} {set x [expr {$x + 50}]} {
        for {set y $first_y} {$y + 8 <= $die_height} {set y [expr {$y + 50}]} {
            foreach strap $bump_strap_offsets {
                foreach offset {-6 -3 0 3 6} {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $strap}] [expr {$y + $offset}]]
                }
            }
            puts $bumps "$x, $y, 16, $volts"
            incr bump_count
        }
    }
    close $bumps
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
puts "power_grid: $bump_count bumps from y = [format %.3f $first_row] um written to $build_dir/power_sources.toml"

# Check that every supply shape is joined
# The top has no supply pins, since the bumps feed it, so the check takes
# the nets as they stand.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals
}
