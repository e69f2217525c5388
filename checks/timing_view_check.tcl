# Timing view against the layout's own timing

set corners [list $::env(CHECK_CORNER)]
source $::env(CHECK_SETUP)
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set view_file $::env(CHECK_LIBERTY)
set tolerance $::env(CHECK_TOLERANCE)
set load $::env(CHECK_LOAD)
set label "timing view check $level $corner"

foreach file [list $::env(CHECK_LAYOUT) $::env(CHECK_SPEF) $::env(CHECK_SDC) $view_file] {
    if {![file readable $file]} {
        puts "$label: FAIL (cannot read $file)"
        exit 1
    }
}

# Read the view's tables of the probed ports
# Each timing group keeps its related pin, its type, whether it holds the
# early times (an sdf_cond), and each table's template, rows and own indices.
set probed [concat $::env(CHECK_INPUTS) $::env(CHECK_OUTPUTS)]
set templates {}
set arcs {}
set pin_capacitance {}
set template ""
set pin ""
set group {}
set table ""

proc keep_group {} {
    global arcs pin group
    if {$pin ne "" && [dict size $group]} {
        dict lappend arcs $pin $group
    }
    set group {}
}

set input [open $view_file]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*lu_table_template\s*\(\s*(\w+)\s*\)} $line -> template]} continue
    if {$template ne "" && [regexp {^\s*(variable_[12])\s*:\s*(\w+)\s*;} $line -> key value]} {
        dict set templates $template $key $value
        continue
    }
    if {$template ne "" && [regexp {^\s*(index_[12])\s*\(\s*"([^"]*)"} $line -> key value]} {
        dict set templates $template $key [split $value ,]
        continue
    }
    if {[regexp {^\s*(pin|bus|cell)\s*\(} $line]} {
        set template ""
        keep_group
        set pin ""
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set pin [expr {$name in $probed ? $name : ""}]
        continue
    }
    if {$pin eq ""} continue
    if {[dict size $group] == 0 && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set pin_capacitance $pin $value
        continue
    }
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
        keep_group
        set group [dict create early 0]
        continue
    }
    if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> value]} {
        dict set group related $value
        continue
    }
    if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> value]} {
        dict set group type $value
        continue
    }
    if {[regexp {^\s*sdf_cond\s*:} $line]} {
        dict set group early 1
        continue
    }
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)} $line -> table used]} {
        dict set group $table [dict create template $used rows {}]
        continue
    }
    if {$table eq ""} continue
    if {[regexp {^\s*(index_[12])\s*\(\s*"([^"]*)"} $line -> key value]} {
        dict set group $table $key [split $value ,]
    } elseif {[regexp {^\s*(?:values\s*\(\s*)?"([^"]*)"} $line -> value]} {
        dict set group $table rows [linsert [dict get $group $table rows] end [split $value ,]]
    } elseif {[regexp {^\s*\}} $line]} {
        set table ""
    }
}
close $input
keep_group
puts "$label: read [dict size $arcs] of [llength $probed] probed ports from [file tail $view_file]"

# Look a table up by linear interpolation
# Slews at the ports are 0, as in the session below. A point outside the
# indices is extrapolated from the outer two.
proc interpolate {indices values point} {
    if {[llength $indices] < 2} {
        return [lindex $values 0]
    }
    set last [expr {[llength $indices] - 2}]
    set i 0
    while {$i < $last && $point > [lindex $indices [expr {$i + 1}]]} {
        incr i
    }
    set low [lindex $indices $i]
    set high [lindex $indices [expr {$i + 1}]]
    set fraction [expr {($point - $low) / double($high - $low)}]
    return [expr {[lindex $values $i] + $fraction * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
}

proc table_value {group table {capacitance 0.0}} {
    global templates
    set entry [dict get $group $table]
    set template [dict get $entry template]
    if {$template eq "scalar"} {
        return [lindex [dict get $entry rows] 0 0]
    }
    set point {}
    foreach key {1 2} {
        if {![dict exists $templates $template variable_$key]} continue
        set variable [dict get $templates $template variable_$key]
        set indices [dict get $templates $template index_$key]
        if {[dict exists $entry index_$key]} {
            set indices [dict get $entry index_$key]
        }
        lappend point $indices [expr {$variable eq "total_output_net_capacitance" ? $capacitance : 0.0}]
    }
    set rows [dict get $entry rows]
    if {[llength $point] == 2} {
        return [interpolate {*}[lrange $point 0 0] [lindex $rows 0] [lindex $point 1]]
    }
    lassign $point first_indices first_point second_indices second_point
    set column {}
    foreach row $rows {
        lappend column [interpolate $second_indices $row $second_point]
    }
    return [interpolate $first_indices $column $first_point]
}

# Leave the port drivers out, as the views are written
rename set_driving_cell constraints_set_driving_cell
set dropped_drivers 0
proc set_driving_cell {args} {
    incr ::dropped_drivers
}

# Time the layout of the corner on its extracted wires
# The constraints are read before the tree is marked built, so that no port
# delay counts from a register's clock pin. Each probed port gets a delay of
# 0 to its clock port's edge, and uncertainty is taken out, since a view
# carries neither.
read_db $::env(CHECK_LAYOUT)
read_spef $::env(CHECK_SPEF)
set ::SIGNOFF_MODE $::env(CHECK_MODE)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load $load [get_ports $::env(CHECK_OUTPUTS)]

proc clock_of_port {name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $name} {
                return $clock
            }
        }
    }
    return ""
}

proc worst_slack {args} {
    set slack ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
        set value [get_property $path_end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# Compare each arc of a probed port
set compared 0
set failed 0
proc compare {port arc edge view layout} {
    global label tolerance compared failed
    incr compared
    if {$layout eq ""} {
        incr failed
        puts [format "  %-24s %-22s %-4s view %9.2f  layout   no path  FAIL" $port $arc $edge $view]
        return
    }
    set difference [expr {$view - $layout}]
    set verdict ok
    if {abs($difference) > $tolerance} {
        incr failed
        set verdict FAIL
    }
    puts [format "  %-24s %-22s %-4s view %9.2f  layout %9.2f  difference %7.2f  %s" $port $arc $edge $view $layout $difference $verdict]
}

# Find the clock-related groups of a port
proc clock_groups {port types} {
    global arcs failed
    set found {}
    if {![dict exists $arcs $port]} {
        incr failed
        puts "  $port: no timing group in the view"
        return {}
    }
    foreach group [dict get $arcs $port] {
        if {![dict exists $group related] || ![dict exists $group type]} continue
        if {[dict get $group type] ni $types} continue
        set clock [clock_of_port [dict get $group related]]
        if {$clock eq ""} {
            incr failed
            puts "  $port: no clock on the related pin [dict get $group related]"
            continue
        }
        lappend found $group $clock
    }
    if {[llength $found] == 0} {
        incr failed
        puts "  $port: no arc of type [join $types {, }] in the view"
    }
    return $found
}

puts "$label: $view_file against [file tail $::env(CHECK_LAYOUT)] and [file tail $::env(CHECK_SPEF)], mode $::env(CHECK_MODE), set_driving_cell left out $dropped_drivers times, load $load fF, tolerance $tolerance ps"

# Check each input against its clock's next edge, or the same edge for hold
foreach port $::env(CHECK_INPUTS) {
    foreach {group clock} [clock_groups $port {setup_rising hold_rising}] {
        set type [dict get $group type]
        set period [get_property $clock period]
        set_input_delay 0 -clock $clock [get_ports $port]
        foreach edge {rise fall} table {rise_constraint fall_constraint} {
            if {![dict exists $group $table]} continue
            if {$type eq "setup_rising"} {
                set slack [worst_slack -${edge}_from [get_ports $port] -to $clock -path_delay max]
                set layout [expr {$slack eq "" ? "" : $period - $slack}]
            } else {
                set slack [worst_slack -${edge}_from [get_ports $port] -to $clock -path_delay min]
                set layout [expr {$slack eq "" ? "" : -$slack}]
            }
            compare $port "$type [dict get $group related]" $edge [table_value $group $table] $layout
        }
    }
}

# Take each output's arrival from its slack against a delay of 0
# A view's clock-to-output carries no derate, since the level above derates
# it as a cell delay, so the layout's outputs are timed without one. The view
# gives each output the capacitance of its own wire, which the level above
# adds to the load.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port $::env(CHECK_OUTPUTS) {
    if {![dict exists $pin_capacitance $port]} {
        incr failed
        puts "  $port: no capacitance in the view"
        continue
    }
    set capacitance [expr {$load + [dict get $pin_capacitance $port]}]
    foreach {group clock} [clock_groups $port rising_edge] {
        set period [get_property $clock period]
        set early [dict get $group early]
        set_output_delay 0 -clock $clock [get_ports $port]
        foreach edge {rise fall} table {cell_rise cell_fall} {
            if {![dict exists $group $table]} continue
            if {$early} {
                set layout [worst_slack -from $clock -${edge}_to [get_ports $port] -path_delay min]
            } else {
                set slack [worst_slack -from $clock -${edge}_to [get_ports $port] -path_delay max]
                set layout [expr {$slack eq "" ? "" : $period - $slack}]
            }
            compare $port "[expr {$early ? {early} : {late}}] [dict get $group related]" $edge \
                [table_value $group $table $capacitance] $layout
        }
    }
}

if {$failed == 0 && $compared > 0} {
    puts "$label: PASS ($compared arcs within $tolerance ps)"
} else {
    puts "$label: FAIL ($failed of $compared arcs off by more than $tolerance ps or missing)"
    exit 1
}
