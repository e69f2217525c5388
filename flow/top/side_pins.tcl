# Keep the top's vias off the slices' west and east pins
# The slice lands each of its M4 pins on the west and east edges from M5,
# by a V4 cut on the pin itself. Shown as an obstruction in the abstract,
# that cut drew the top's router onto it, and each coinciding via was
# reported as a cut short (10 in run t65); left out, the router put its
# own via on the pin's other M5 track, 24 nm from the slice's cut, which
# breaks V4 spacing (run t66). Drawn as a shape of the pin, the cut changed
# the pins' boxes and with them the whole placement (run t71). So here,
# ahead of the detailed route, M5 is blocked over each of these pins, and
# the router reaches them on M4 from outside the slice. The north and
# south pins keep the abstract's cut obstructions.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set reach [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set blocked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$inst getOrient] ne "R0"} {
        error "side_pins: [$inst getName] is [$inst getOrient], and the blockages assume R0"
    }
    lassign [$inst getOrigin] x0 y0
    set width [$master getWidth]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
                if {[$box xMin] > 0 && [$box xMax] < $width} continue
                odb::dbObstruction_create $block $m5 \
                    [expr {$x0 + [$box xMin] - $reach}] [expr {$y0 + [$box yMin] - $reach}] \
                    [expr {$x0 + [$box xMax] + $reach}] [expr {$y0 + [$box yMax] + $reach}]
                incr blocked
            }
        }
    }
}
puts "side pins: M5 blocked over $blocked west and east pins of the slices"
