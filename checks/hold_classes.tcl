# Hold buffers by path class

source [file join [file dirname [info script]] common.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_file $::env(HOLD_LAYOUT)
set spef_file $::env(HOLD_SPEF)
set sdc_file $::env(HOLD_SDC)
set slice_lef $::env(HOLD_SLICE_VIEWS)/wtp_slice.lef
set slice_lib $::env(HOLD_SLICE_VIEWS)/wtp_slice_fast.lib
set report_file $::env(HOLD_REPORT)
set start [clock seconds]
set_thread_count 4

proc fail {reason} {
    puts "hold-classes: FAIL ($reason)"
    exit 1
}

proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

# Check the inputs
foreach file [list $layout_file $spef_file $sdc_file $slice_lef $slice_lib] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Read the fast corner and the layout
read_kit_corner $platform/lib/NLDM FF
read_liberty $slice_lib
read_top_layout $platform $layout_file $slice_lef
set block [ord::get_db_block]
puts "hold-classes: read $layout_file in [elapsed]"

# Sort a master by its signal pins
# A register has a CLK input and a clock gate a GCLK output. Buffers,
# inverters and delay cells are the cells with one input and one output.
proc master_kind {master} {
    global master_kinds
    set name [$master getName]
    if {[dict exists $master_kinds $name]} {
        return [dict get $master_kinds $name]
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    if {[$master isBlock]} {
        set kind slice
    } elseif {"GCLK" in $outputs} {
        set kind gate
    } elseif {"CLK" in $inputs} {
        set kind register
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
        set kind single
    } elseif {[llength $outputs] == 0} {
        set kind none
    } else {
        set kind logic
    }
    dict set master_kinds $name $kind
    return $kind
}
set master_kinds {}

proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# Find the driver behind single-input cells
# Returns the kind (port, register, slice, logic, gate), the object, its pin
# and its master. A clock gate is passed through its CLK input when asked, so that a
# clock pin is followed to its clock port.
proc trace_back {net {through_gates 0}} {
    for {set hops 0} {$hops < 1000} {incr hops} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return {none {} {}}
        }
        if {[string match *dbBTerm* $driver]} {
            return [list port [$driver getName] {}]
        }
        set inst [$driver getInst]
        set kind [master_kind [$inst getMaster]]
        if {$kind eq "gate" && $through_gates} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {$kind eq "single"} {
            set net [[signal_iterm $inst input] getNet]
        } else {
            return [list $kind [$inst getName] [[$driver getMTerm] getName] [$inst getMaster]]
        }
    }
    return {none {} {}}
}

# Find the loads ahead of single-input cells
proc trace_forward {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set kind [master_kind [$load getMaster]]
            if {$kind eq "single"} {
                lappend queue [[signal_iterm $load output] getNet]
            } else {
                lappend found [list $kind [$load getName] [[$iterm getMTerm] getName] [$load getMaster]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] {}]
            }
        }
    }
    return $found
}

# Give a register its clock port and leaf clock driver
proc register_clock {name} {
    global register_clocks block
    if {![dict exists $register_clocks $name]} {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        set leaf [net_driver $net]
        if {[string match *dbBTerm* $leaf]} {
            set leaf [$leaf getName]
        } elseif {$leaf ne "NULL"} {
            set leaf [[$leaf getInst] getName]
        }
        lassign [trace_back $net 1] kind root
        if {$kind ne "port"} {
            set root "$kind $root"
        }
        dict set register_clocks $name [list $root $leaf]
    }
    return [dict get $register_clocks $name]
}
set register_clocks {}

# Name a port's interface
proc port_family {name} {
    regsub {\[.*} $name {} name
    if {[regexp {^(in)[0-9]+_} $name]} {
        return "inN_*"
    }
    if {[regexp {^(tx|ats|s_axil|scan)_} $name -> prefix]} {
        return "${prefix}_*"
    }
    return $name
}

# Name the class of one path
# Classes are ordered as they are counted: a buffer that reaches several
# classes takes the first. Chain hops are told apart by the cell that drives
# both clock pins, since a shared leaf driver leaves no skew to cover. A top
# register is reached at D, or at the enable of a clock gate.
proc path_class {from to} {
    lassign $from from_kind from_name from_pin from_master
    lassign $to to_kind to_name to_pin to_master
    set lockup [expr {$to_kind eq "register" && [string match DLLx* [$to_master getName]]}]
    set from_register [expr {$from_kind eq "register"}]
    set to_register [expr {($to_kind eq "register" && $to_pin eq "D" && !$lockup) || ($to_kind eq "gate" && $to_pin eq "ENA")}]

    # Ingress
    if {$from_kind eq "port" && [regexp {^in[0-9]+_} $from_name] && $to_kind eq "slice" &&
        ![string match scan_* $to_pin]} {
        if {$to_name in {u_slice0 u_slice1 u_slice2}} {
            return [list 1 "ingress to the lower row (u_slice0 to u_slice2)"]
        }
        return [list 1 "ingress to the upper row (u_slice3 to u_slice5)"]
    }

    # Chain hops
    if {($to_kind eq "register" && ($to_pin eq "SI" || $lockup)) || ($to_kind eq "slice" && [string match scan_in* $to_pin]) ||
        ($to_kind eq "port" && [string match scan_out* $to_name])} {
        if {$from_kind eq "slice" || $to_kind eq "slice"} {
            return [list 2 "chain hop into or out of a slice"]
        }
        if {$from_register && $to_kind eq "register"} {
            if {[lindex [register_clock $from_name] 1] eq [lindex [register_clock $to_name] 1]} {
                return [list 2 "chain hop, shared leaf clock driver"]
            }
            return [list 2 "chain hop, separate leaf clock drivers"]
        }
        set from_text [expr {$from_kind eq "port" ? "input port [port_family $from_name]" : $from_kind}]
        set to_text [expr {$to_kind eq "port" ? "output port [port_family $to_name]" : ($lockup ? "lockup latch" : "$to_kind $to_pin")}]
        return [list 2 "chain hop, $from_text to $to_text"]
    }

    # Slice to top and top to slice
    if {$from_kind eq "slice" && $to_register} {
        return [list 3 "slice to top register"]
    }
    if {$from_register && $to_kind eq "slice"} {
        return [list 4 "top register to slice"]
    }

    # Top internal and crossings
    if {$from_register && $to_register} {
        set clocks [list [lindex [register_clock $from_name] 0] [lindex [register_clock $to_name] 0]]
        if {[lindex $clocks 0] eq [lindex $clocks 1] && [lindex $clocks 0] in {clk axil_aclk}} {
            return [list 5 "top register to top register, same clock"]
        }
        if {[lsort $clocks] eq {axil_aclk clk}} {
            return [list 6 "crossing between clk and axil_aclk"]
        }
    }

    # Name the others
    switch $from_kind {
        port { set from_text "input port [port_family $from_name]" }
        register { set from_text "top register ([lindex [register_clock $from_name] 0])" }
        slice { set from_text "slice output" }
        default { set from_text $from_kind }
    }
    if {$to_register} {
        set to_text "top register ([lindex [register_clock $to_name] 0])"
    } else {
        switch $to_kind {
            port { set to_text "output port [port_family $to_name]" }
            register - gate { set to_text "$to_kind $to_pin" }
            slice { set to_text "slice input" }
            default { set to_text "$to_kind input" }
        }
    }
    return [list 7 "$from_text to $to_text"]
}

# Classify every hold buffer
# Hold buffers are the top's own cells whose names begin with hold. Every
# cell of a chain of them takes the ends of the whole chain.
set counts {}
set members {}
set class_ends {}
set unclassified {}
set mixed 0
set total 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [[$inst getMaster] isBlock]} continue
    incr total
    if {[master_kind [$inst getMaster]] ne "single"} {
        lappend unclassified "$name ([[$inst getMaster] getName] is no single-input cell)"
        continue
    }
    set from [trace_back [[signal_iterm $inst input] getNet]]
    set ends [trace_forward [[signal_iterm $inst output] getNet]]
    if {[lindex $from 0] eq "none" || [llength $ends] == 0} {
        lappend unclassified "$name (no driver or no load)"
        continue
    }
    set classes {}
    foreach to $ends {
        dict lappend classes [path_class $from $to] [join [lrange $to 1 2] /]
    }
    if {[dict size $classes] > 1} {
        incr mixed
    }
    set class [lindex [lsort -integer -index 0 [dict keys $classes]] 0]
    dict incr counts $class
    dict lappend members $class $name
    foreach end [dict get $classes $class] {
        dict set class_ends $class $end 1
    }
}
puts "hold-classes: traced $total hold buffers in [elapsed]"

# Count every chain hop between two top registers
set hops 0
set shared 0
foreach inst [$block getInsts] {
    if {[master_kind [$inst getMaster]] ne "register"} continue
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} continue
    lassign [trace_back [$scan_input getNet]] kind name
    if {$kind ne "register"} continue
    incr hops
    if {[lindex [register_clock $name] 1] eq [lindex [register_clock [$inst getName]] 1]} {
        incr shared
    }
}
puts "hold-classes: $hops chain hops between top registers, $shared of them on a shared leaf clock driver"

# Print the table
# The classes of the first six orders are listed even when empty.
set lines {}
foreach class {
    {1 "ingress to the lower row (u_slice0 to u_slice2)"} {1 "ingress to the upper row (u_slice3 to u_slice5)"}
    {2 "chain hop, shared leaf clock driver"} {2 "chain hop, separate leaf clock drivers"} {2 "chain hop into or out of a slice"}
    {3 "slice to top register"} {4 "top register to slice"} {5 "top register to top register, same clock"}
    {6 "crossing between clk and axil_aclk"}
} {
    dict incr counts [list {*}$class] 0
}
dict for {class count} $counts {
    set end_count [expr {[dict exists $class_ends $class] ? [dict size [dict get $class_ends $class]] : 0}]
    lappend lines [list {*}$class $count $end_count]
}
set lines [lsort -integer -index 0 [lsort -integer -decreasing -index 2 $lines]]
puts [format "hold-classes: %-5s %-60s %7s %7s" order class buffers ends]
foreach line $lines {
    puts [format "hold-classes: %-5s %-60s %7d %7d" {*}$line]
}
set classified [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "hold-classes: total $total hold buffers, $classified classified, [llength $unclassified] not classified,\
    $mixed reach several classes"
foreach entry [lrange $unclassified 0 9] {
    puts "hold-classes: not classified: $entry"
}

# Read the extracted wires
# An unloaded driver, such as an unused input port, has no wire to annotate.
read_spef $spef_file
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "no annotation count in the output of report_parasitic_annotation"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 $listed] {
    set pin [string trim $line]
    set net [get_nets -quiet -of_objects [concat [get_pins -quiet $pin] [get_ports -quiet $pin]]]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $pin
    }
}
if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] loaded drivers without extracted wires, such as [lindex $unannotated 0]"
}
puts "hold-classes: read $spef_file in [elapsed], $listed drivers without wires, none of them loaded"

# Name the far end of a timed path
proc path_end_text {pin clock} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port [port_family $name]"
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "wtp_slice"} {
        return "slice"
    }
    return "top register ([get_name $clock])"
}

# Find the worst hold path through a pin
# Returns the path, its slack, the delay of the hold buffers on it, and its
# timed ends. The buffers' delay tells what the path would keep without
# them, less the change of wire delay.
proc hold_path {pin} {
    set path [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {[llength $path] == 0} {
        fail "no hold path through [get_full_name $pin]"
    }
    set buffers 0.0
    set previous 0.0
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set point_pin [get_property $point pin]
        if {[string match hold* [get_full_name $point_pin]] && [get_property $point_pin direction] eq "output"} {
            set buffers [expr {$buffers + $arrival - $previous}]
        }
        set previous $arrival
    }
    set ends "[path_end_text [get_property $path startpoint] [get_property $path startpoint_clock]] to\
        [path_end_text [get_property $path endpoint] [get_property $path endpoint_clock]]"
    return [list $path [get_property $path slack] $buffers $ends]
}

# Time each class in the mode that it matters in
# Chain hops are timed in shift mode and the rest in func mode. The second
# mode gets a scene of its own on the same libraries and wires. The port
# delays count from the mean clock arrival, which the constraints measure
# once the tree is marked as built.
set ::clock_tree_built 1
set report [open $report_file w]
set all_needed 0
foreach mode {shift func} {
    set_mode $mode
    if {$mode eq "func"} {
        define_scene fast_func -mode func -liberty [lmap library [get_libs *] { get_name $library }]
    }
    set ::SIGNOFF_MODE $mode
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    puts "hold-classes: read $sdc_file in $mode mode in [elapsed]"
    puts [format "hold-classes: %-5s %-60s %7s %7s %7s %7s" $mode "hold slack through the buffers at FF (ps)" \
        worst median best needed]

    foreach line $lines {
        lassign $line order class count
        if {$count == 0 || ($order == 2) != ($mode eq "shift")} continue

        # Time the worst hold path through every buffer of the class
        # A buffer is needed at FF when its path's slack is less than the
        # delay of the hold buffers on it.
        set entries {}
        set needed 0
        set timed_ends {}
        foreach name [dict get $members [list $order $class]] {
            set pin [get_pins $name/[[[signal_iterm [$block findInst $name] output] getMTerm] getName]]
            lassign [hold_path $pin] path slack buffers text
            lappend entries [list $pin $slack]
            if {$slack < $buffers} {
                incr needed
                incr all_needed
            }
            dict incr timed_ends $text
        }
        set entries [lsort -real -index 1 $entries]
        set picks [lsort -unique -integer [list 0 [expr {[llength $entries] / 2}] [expr {[llength $entries] - 1}]]]
        puts [format "hold-classes: %-5s %-60s %7.1f %7.1f %7.1f %7d" $order $class [lindex $entries 0 1] \
            [lindex $entries [expr {[llength $entries] / 2}] 1] [lindex $entries end 1] $needed]

        # Report the worst, median and best buffer's hold path
        foreach index $picks {
            set pin [lindex $entries $index 0]
            lassign [hold_path $pin] path slack buffers
            puts [format "hold-classes:   %s from %s to %s: slack %.1f ps, %.1f ps of it in hold buffers" \
                [get_full_name $pin] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                $slack $buffers]
            puts $report "$mode mode, class $order, $class, through [get_full_name $pin]"
            with_output_to_variable text [list report_checks -path_delay min -through $pin -digits 1]
            puts $report $text
        }

        # Split the class by its timed ends
        # A class whose path passes logic is named by the logic's side, and
        # the timed ends tell which registers and ports lie behind it.
        foreach {text number} [lsort -integer -decreasing -stride 2 -index 1 $timed_ends] {
            puts [format "hold-classes:   timed as %-60s %7d" $text $number]
        }
    }
}
close $report
puts "hold-classes: $all_needed of $classified hold buffers needed at FF, on paths whose slack is less than their hold buffers' delay"
puts "hold-classes: sample paths in $report_file"

# Fail on any buffer outside the classes
if {[llength $unclassified] > 0 || $classified != $total} {
    fail "[llength $unclassified] of $total hold buffers not classified"
}
puts "hold-classes: $total hold buffers classified in [elapsed]"
