# Timing model: paths through arcs from output to output

# Find the cell arcs that run from one output to another
# The model follows no path through such an arc (the full adder's CON to SN),
# so it asks too little of a port whose worst path takes one: 3.4 ps of setup
# at out_ready in run s32. Those ports are timed below on all paths and on
# the paths outside the arcs, and their tables are moved by the difference.
set linked_arcs {}
foreach lib_cell [get_lib_cells */*] {
    foreach arc [get_timing_edges -of_objects $lib_cell] {
        if {![regexp {(\S+) -> (\S+)$} [get_property $arc full_name] -> from to]} continue
        set from_pin [get_lib_pins -of_objects $lib_cell -filter "name == $from"]
        if {[get_property $from_pin direction] eq "output"} {
            dict set linked_arcs [get_name $lib_cell] [list $from $to] 1
        }
    }
}
set linked_pins {}
dict for {name arcs} $linked_arcs {
    foreach cell [get_cells -quiet -filter "ref_name == $name"] {
        set pins {}
        foreach pin [get_pins -of_objects $cell] {
            dict set pins [get_property $pin name] $pin
        }
        foreach arc [dict keys $arcs] {
            lassign $arc from to
            lappend linked_pins [list [dict get $pins $from] [dict get $pins $to]]
        }
    }
}

# Find the ports whose paths can take those arcs
set linked_inputs {}
set linked_outputs {}
if {[llength $linked_pins]} {
    set sources [lmap pair $linked_pins {lindex $pair 0}]
    set sinks [lmap pair $linked_pins {lindex $pair 1}]
    foreach pin [concat [get_fanin -to $sources -startpoints_only] [get_fanout -from $sinks -endpoints_only]] {
        if {![get_property $pin is_port] || [get_property $pin is_clock]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend linked_inputs $pin
        } else {
            lappend linked_outputs $pin
        }
    }
}
puts "timing view: [llength $linked_pins] cell arcs from output to output,\
    [llength $linked_inputs] inputs and [llength $linked_outputs] outputs behind them"

# Time each such port on its worst paths
# Each port is timed as the model sees it, with a delay of 0 to its clock's
# edge and no uncertainty. Inputs keep the derates, as their checks in the
# model do, and outputs are timed without them, as the model's clock to
# output is. The paths through the arcs are taken out as false paths, so
# that the slews stay as they are.
proc port_slacks {ports} {
    set slacks {}
    foreach port $ports {
        set input [expr {[get_property $port direction] eq "input"}]
        foreach clock [all_clocks] {
            set related [lmap source [get_property $clock sources] {get_full_name $source}]
            if {$input} {
                unset_input_delay -clock $clock $port
                set_input_delay 0 -clock $clock $port
            } else {
                unset_output_delay -clock $clock $port
                set_output_delay 0 -clock $clock $port
            }
            foreach edge {rise fall} {
                foreach delay {max min} {
                    if {$input} {
                        set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
                    } else {
                        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]
                    }
                    foreach end $ends {
                        set key [list [get_full_name $port] $related $edge $delay]
                        set slack [get_property $end slack]
                        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                            dict set slacks $key $slack
                        }
                    }
                }
            }
        }
    }
    return $slacks
}

proc leave_out_linked_paths {leave_out} {
    foreach pair $::linked_pins {
        lassign $pair source sink
        if {$leave_out} {
            set_false_path -through $source -through $sink
        } else {
            unset_path_exceptions -through $source -through $sink
        }
    }
}

set_clock_uncertainty 0 [all_clocks]
set whole [port_slacks $linked_inputs]
leave_out_linked_paths 1
set outside [port_slacks $linked_inputs]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set outside [dict merge $outside [port_slacks $linked_outputs]]
leave_out_linked_paths 0
set whole [dict merge $whole [port_slacks $linked_outputs]]

# Move the tables of those ports in the model
# A setup, hold or late table rises by the slack that the arcs take, and an
# early clock to output falls by it. A port whose every path of an edge takes
# the arcs has no table to move, so the view is refused.
set shifts {}
dict for {key slack} $whole {
    if {![dict exists $outside $key]} {
        error "timing view: every path of [join $key] passes an arc from output to output, which the model leaves out"
    }
    if {abs([dict get $outside $key] - $slack) > 0.005} {
        dict set shifts $key [expr {[dict get $outside $key] - $slack}]
    }
}
if {[dict size $shifts]} {
    set input [open $model_file]
    set lines [split [read $input] "\n"]
    close $input
    set port ""
    set edge ""
    set number 0
    foreach line $lines {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> port]} {
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set related ""
            set type ""
            set early 0
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
            set early 1
        } elseif {[regexp {^\s*(?:cell_|)(rise|fall)(?:_constraint|)\s*\(} $line -> edge]} {
        } elseif {$edge ne "" && [regexp {^\s*\}} $line]} {
            set edge ""
        } elseif {$edge ne "" && [regexp {^(\s*(?:values\s*\(\s*)?")([^"]*)(".*)$} $line -> head values tail]} {
            set output_early [expr {[string match "*_edge" $type] && $early}]
            set delay [expr {[string match "hold_*" $type] || $output_early ? "min" : "max"}]
            set key [list $port $related $edge $delay]
            if {[dict exists $shifts $key]} {
                set shift [dict get $shifts $key]
                if {$output_early} {
                    set shift [expr {-$shift}]
                }
                set values [lmap value [split $values ,] {format %.2f [expr {$value + $shift}]}]
                lset lines $number "$head[join $values ,]$tail"
            }
        }
        incr number
    }
    set output [open $model_file w]
    puts -nonewline $output [join $lines "\n"]
    close $output
    dict for {key shift} $shifts {
        puts [format "timing view: %s %s %s %s moved by %.2f ps for the arcs from output to output" {*}$key $shift]
    }
}
