# Slice abstract

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/final/$design.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the reserved M6 tracks
# The floorplan marks each track that the top may use by an obstruction along
# it. They are taken out of this session's design, so that the abstract does
# not close them.
set tracks {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend tracks [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}
set tracks [lsort -integer -index 0 $tracks]
puts "abstract: [llength $tracks] M6 tracks open to the top"

file mkdir $build_dir/views
write_abstract_lef $build_dir/views/$design.merged.lef

# Cut M6 into strips between the reserved tracks
# Each strip stops the M6 spacing short of a track, where the slice's own
# wires on the next tracks end, so a wire of the top on the track is legal.
set spacing [expr {round(0.032 * $dbu)}]
set strips {}
set low [$die yMin]
foreach track $tracks {
    lassign $track track_low track_high
    if {$track_low - $spacing > $low} {
        lappend strips [list $low [expr {$track_low - $spacing}]]
    }
    set low [expr {$track_high + $spacing}]
}
if {[$die yMax] > $low} {
    lappend strips [list $low [$die yMax]]
}

# Replace the merged M6 shapes by the strips
# The abstract grows the slice's M6 wires until they merge, which closes the
# reserved tracks as well.
set input [open $build_dir/views/$design.merged.lef]
set lines [split [read $input] "\n"]
close $input
set output [open $build_dir/views/$design.lef w]
set in_obstructions 0
set layer ""
foreach line $lines {
    if {$line eq "  OBS"} {
        set in_obstructions 1
    }
    if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer eq "M6"} continue
    if {$in_obstructions && $layer eq "M6" && [regexp {^\s*(RECT|POLYGON)} $line]} continue
    if {$in_obstructions && $line eq "  END"} {
        puts $output "    LAYER M6 ;"
        foreach strip $strips {
            lassign $strip strip_low strip_high
            puts $output [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
                [expr {double($strip_low) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($strip_high) / $dbu}]]
        }
        set in_obstructions 0
    }
    puts $output $line
}
close $output
file delete $build_dir/views/$design.merged.lef
puts "abstract: [llength $strips] M6 strips in $build_dir/views/$design.lef"
