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
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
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
