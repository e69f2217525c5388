# Scan flop swap

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}

# Replace every plain flop by its scan twin
# The scan flop has two more pins, so the master can't be swapped in place:
# each flop is rebuilt under its own name with its connections, and SE goes
# to scan_en. SI stays open until the chains are stitched after placement.
# The reset synchronizers' flops have an asynchronous clear and no twin, so
# they stay out of the chains.
set swapped 0
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set scan_name ""
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* $master_name]} {
            set scan_name [string map [list $plain $scan] $master_name]
        }
    }
    if {$scan_name eq ""} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops now scan flops"

write_db $build_dir/scan.odb
