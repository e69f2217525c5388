# Take out the M7 straps that the grid generator clipped at the core's edge
# Past the last full M7 strap of each net, the grid generator leaves a 32 nm
# piece inside the core's east edge, too narrow to enclose its V6 and V7
# cuts (V7.M7.EN.1 in run t53). The piece and the vias on it go; every full
# strap stays, and the grid check after it must find each net whole.
# This runs ahead of the detailed route rather than with the grid: placement
# reads the grid's shapes, and taking the pieces out there moved every cell
# of the top's placement (run t63). Here it changes only the wires near the
# east edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
    # The net's full strap width is that of its widest M7 shape
    set full_width 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                set full_width [expr {max($full_width, min([$box getDX], [$box getDY]))}]
            }
        }
    }
    foreach swire [[$block findNet $net] getSWires] {
        set straps {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDX] < $full_width && [$box getDY] > $full_width} {
                lappend straps $box
            }
        }
        foreach strap $straps {
            set x0 [$strap xMin]
            set x1 [$strap xMax]
            set y0 [$strap yMin]
            set y1 [$strap yMax]
            set vias 0
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
                lassign [$box getViaXY] x y
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    odb::dbSBox_destroy $box
                    incr vias
                }
            }
            puts [format "clipped straps: %s M7 strap clipped to %.3f um at x = %.3f um taken out, with its %d vias" \
                $net [expr {double($x1 - $x0) / $dbu}] [expr {double($x0 + $x1) / 2 / $dbu}] $vias]
            odb::dbSBox_destroy $strap
        }
    }
    check_power_grid -net $net -floorplanning -dont_require_terminals
}
