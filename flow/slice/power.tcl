# Slice power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, with the supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_M5_WIDTH) -spacing 0.072 -pitch $::env(STRAP_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(STRAP_M6_WIDTH) -spacing 0.096 -pitch $::env(STRAP_M6_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAMs' M4 supply bars from the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Reserve every third M6 track for the top
# A reserved track that would come closer to a supply strap than the M6
# spacing is left out, since no wire of the top could use it. The straps are
# wider than 0.033 um, so the spacing table asks 0.072 um beside them, not
# the plain 0.032.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[[ord::get_db] getTech] findLayer M6]
set spacing [expr {round(0.072 * $dbu)}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m6} continue
            lappend straps [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
    }
}
set die [$block getDieArea]
set half_width [expr {round(0.016 * $dbu)}]
set reserved 0
set track_count [expr {int(([$die yMax] / double($dbu) - 0.016) / 0.064) + 1}]
for {set track $::env(M6_RESERVED_PHASE)} {$track < $track_count} {incr track 3} {
    set center [expr {round((0.016 + $track * 0.064) * $dbu)}]
    set free 1
    foreach strap $straps {
        if {$center + $half_width > [lindex $strap 0] && $center - $half_width < [lindex $strap 1]} {
            set free 0
            break
        }
    }
    if {!$free} continue
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {$center - $half_width}] [$die xMax] [expr {$center + $half_width}]
    incr reserved
}
puts "power: $reserved M6 tracks reserved for the top"
