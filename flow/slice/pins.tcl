# Slice pin placement
# The pins stand at fixed positions, so that the top, its timing views and
# the integration notes keep them whatever changes inside the slice. The
# positions were placed once by the cells: the ingress on the south edge
# between the south SRAMs, under the ingress register; the outputs,
# requests, completions and invalidations on the north edge; the scan
# outputs on the east edge ten tracks apart, so that the top's vias down
# to them keep the V4 spacing; the rest on the west edge. Horizontal pins
# are on M4 and vertical ones on M5. flow/slice/pin_map.py writes them from
# a slice DEF.
set flow_dir [file dirname [info script]]
source $flow_dir/pin_positions.tcl

# Check that every signal port has its pin
set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: no position for [llength $missing] ports: [lrange $missing 0 9]"
}
