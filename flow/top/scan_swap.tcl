# Top scan flop swap

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $build_dir/floorplan.odb
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap the flops of both scanned clocks
# Only plain flops have a scan twin. The TAP runs on tck and keeps its setup
# while the chains shift, and the reset synchronizers clear asynchronously,
# so neither is taken. The scan flop has more pins than the plain one, so
# each flop is made anew under its own name and takes over the old nets.
set swapped 0
set kept {}
foreach clock {clk axil_aclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
            lappend kept "[$inst getName] [$master getName]"
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
}
puts "scan_swap: $swapped flops swapped for scan flops"

# List the registers left out
foreach entry [lsort $kept] {
    puts "scan_swap: kept $entry"
}

# Connect the new flops to the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $build_dir/scan.odb
puts "scan_swap: saved $build_dir/scan.odb"
