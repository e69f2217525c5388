# Clock balance on the routes

# Read a clock tree path of the slice's timing view at a pin slew
# The view gives the earliest (min) and latest (max) register behind the clk
# pin, as one table over the pin's slew, rising edge first.
proc slice_clock_tree_path {corner type slew} {
    global slice_view_text
    if {![info exists slice_view_text($corner)]} {
        set file [open $::env(SLICE_VIEWS)/wtp_slice_$corner.lib]
        set slice_view_text($corner) [read $file]
        close $file
    }
    set text $slice_view_text($corner)
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $type]
    if {![regexp $pattern $text -> template values]} {
        error "slice view $corner has no ${type}_clock_tree_path"
    }
    regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Return a slice's mean register arrival
# The pin's arrival is taken midway between early and late, as the top's
# mean is, and the view's earliest and latest registers are averaged.
proc slice_register_arrival {slice corner} {
    set pin [get_pins $slice/clk]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at $slice/clk"
    }
    set slew [get_property $pin slew_max_rise]
    set inside [expr {([slice_clock_tree_path $corner min $slew] + [slice_clock_tree_path $corner max $slew]) / 2}]
    expr {($early + $late) / 2 + $inside}
}

# Report how far each slice's registers lie from the top's
proc report_slice_balance {label} {
    foreach corner {slow fast} {
        set top [mean_clock_arrival clk $corner]
        set gaps {}
        foreach slice [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
            lappend gaps [format %.1f [expr {$top - [slice_register_arrival $slice $corner]}]]
        }
        puts [format "clock balance: %s, %s, top's registers at %.1f ps, behind each slice's by %s ps" $label $corner $top [join $gaps {, }]]
    }
}

# Delay each slice's clock to the top's registers
# Buffers go on the net into the slice's clk pin, one at a time, while the
# slice's registers lead the top's by more than the tolerance.
proc delay_slice_clocks {corner buffer tolerance} {
    set top [mean_clock_arrival clk $corner]
    set added 0
    foreach slice [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
        while {$top - [slice_register_arrival $slice $corner] > $tolerance} {
            insert_buffer -net [get_nets -of_objects [get_pins $slice/clk]] -buffer_cell $buffer \
                -buffer_name clkbuf_${slice}_delay -net_name clknet_${slice}_delay
            estimate_parasitics -global_routing
            incr added
        }
    }
    return $added
}

# Delay axil_aclk to clk's registers
# Each buffer goes on the port's net, ahead of the whole axil_aclk tree, as
# in the tree stage.
proc delay_register_clock {corner buffer tolerance} {
    set block [ord::get_db_block]
    set added 0
    while {[mean_clock_arrival clk $corner] - [mean_clock_arrival axil_aclk $corner] > $tolerance} {
        set root [[$block findBTerm axil_aclk] getNet]
        insert_buffer -net [get_nets [$root getName]] -buffer_cell $buffer \
            -buffer_name clkbuf_axil_route_delay -net_name clknet_axil_route_delay
        estimate_parasitics -global_routing
        incr added
    }
    return $added
}

# Delay the top's early leaves of clk to the mean
# On the routes the north strip's subtrees run late and the rest of the top
# early, by up to 170 ps. A leaf net whose registers lead the mean by more
# than the tree's skew bound gets one buffer ahead of them per round, until
# it is within the tolerance. The mean is taken once, before any delay, so
# that the leaves do not chase it; the routes of the new nets come later.
proc delay_early_leaves {buffer skew tolerance rounds} {
    set sinks {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        lappend sinks $pin
    }
    set added 0
    set selected {}
    for {set round 0} {$round < $rounds} {incr round} {
        set leaves {}
        foreach pin $sinks {
            dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
        }
        if {$round == 0} {
            set mean [expr {[tcl::mathop::+ {*}[concat {*}[dict values $leaves]]] / [llength $sinks]}]
        }
        set early {}
        dict for {net lates} $leaves {
            set lead [expr {$mean - [tcl::mathop::+ {*}$lates] / [llength $lates]}]
            if {$round == 0 && $lead > $skew} {
                lappend selected $net
            }
            if {$net in $selected && $lead > $tolerance} {
                lappend early $net
            }
        }
        if {![llength $early]} break
        foreach net $early {
            insert_buffer -net [get_nets $net] -buffer_cell $buffer \
                -buffer_name clkbuf_leaf_delay -net_name clknet_leaf_delay
            incr added
        }
        estimate_parasitics -global_routing
        puts [format "clock balance: round %d, %d leaves more than %.0f ps before the late mean of %.1f ps" $round [llength $early] $tolerance $mean]
    }
    return $added
}
