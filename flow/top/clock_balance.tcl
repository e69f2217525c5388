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

# Find the registers behind each trunk tap
# The trunk's last buffers drive the top's leaf trees (clk_tap*) and the
# slices' clk pins (clk_u_slice*). Each tap's registers are found through the
# buffers and gates below it once, so that delay buffers added later keep the
# groups.
proc clock_tap_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^clk_(tap\d+|u_slice\d+)$} $name]} {
            continue
        }
        set members {}
        set nets [list [[$inst findITerm Y] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isBlock]} {
                    lappend members [$load getName]
                } elseif {[$master isSequential] && [$load findITerm GCLK] eq "NULL"} {
                    lappend members [sta::db_to_sta_pin $iterm]
                } else {
                    foreach output [$load getITerms] {
                        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        dict set groups $name $members
    }
    return $groups
}

# Tell whether a buffer is fed through a named buffer of the trunk
proc clock_behind {name ancestor} {
    set inst [[ord::get_db_block] findInst $name]
    while {$inst ne "NULL"} {
        if {[$inst getName] eq $ancestor} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
            return 0
        }
        set inst [[[$input getNet] getFirstOutput] getInst]
    }
    return 0
}

# Return the mean register arrival behind a tap at the slow corner
# Each register's arrival is taken midway between early and late, as the
# slices' and the top's means are. The late arrival at the slow corner
# carries the constraints' derate of 1.05 on every cell and wire of the
# clock path, and the early one 0.95, so the midway arrival is the late one
# divided by 1.05.
proc clock_tap_arrival {members} {
    if {[llength $members] == 1 && [string match u_slice* $members]} {
        return [slice_register_arrival $members slow]
    }
    set total 0.0
    foreach pin $members {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $members] / 1.05}
}

# Delay the trunk's early taps to the latest slice
# The slices, with their own insertion delay, are the trunk's latest
# branches. A tap whose registers lead the latest slice's by more than the
# tolerance, half a delay buffer, gets one buffer ahead of its input per
# round. The latest arrival is taken once, before any delay, so that the
# taps do not chase it, and a top tap that comes later is left as it is.
proc delay_clock_taps {groups buffer tolerance rounds estimate} {
    set block [ord::get_db_block]
    set slices [dict filter $groups key clk_u_slice*]

    # Aim at the latest slice within a delay step of the slices' median
    # A branch further behind is a detour of the router's first pass through
    # a crowded corner, which detailed routing undoes: in run t107 the first
    # column read about 80 ps behind the median at global route, every tap
    # was delayed to it, and after detailed routing its clk pins came 100 ps
    # before the other columns' and its ingress missed setup by 74 ps.
    set arrivals [lsort -real [lmap {name members} $slices {clock_tap_arrival $members}]]
    set count [llength $arrivals]
    set median [expr {($count % 2) ? [lindex $arrivals [expr {$count / 2}]]
        : ([lindex $arrivals [expr {$count / 2 - 1}]] + [lindex $arrivals [expr {$count / 2}]]) / 2.0}]
    set reach $::env(TOP_TRUNK_DELAY_STEP)
    set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {$arrival - $median <= $reach ? $arrival : $median}}]]
    dict for {name members} $slices {
        set arrival [clock_tap_arrival $members]
        if {$arrival - $median > $reach} {
            puts [format "clock balance: %s at %.1f ps, %.1f ps behind the slices' median, not followed" \
                $name $arrival [expr {$arrival - $median}]]
        }
    }
    set added 0

    # Delay the whole north spine first
    # The delay that every tap on the spine needs goes ahead of the spine's
    # head, so that those taps share it and it costs no derate between them.
    # It is made of the trunk's own buffers, placed by turns at the head and
    # a reach away along the north strip, so that like the slices' branches
    # it is partly wire: a chain of small delay buffers side by side loses
    # half its delay from SS to FF, the trunk a third, and the slices'
    # registers then came 85 ps after the top's at FF (run t92).
    set north [dict filter $groups script {name members} {clock_behind $name clk_spine}]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$block findInst clk_spine] getLocation] head_x head_y
    for {set round 0} {$round < $rounds && [dict size $north]} {incr round} {
        set lead [tcl::mathfunc::min {*}[lmap {name members} $north {expr {$latest - [clock_tap_arrival $members]}}]]
        if {$lead <= $tolerance} {
            break
        }
        set x [expr {double($head_x) / $dbu + ($round % 2 ? 0.0 : $::env(TOP_TRUNK_DELAY_REACH))}]
        insert_buffer -load_pins [get_pins clk_spine/A] -buffer_cell $::env(TOP_TRUNK_BUFFER) \
            -location [list $x [expr {double($head_y) / $dbu}]] \
            -buffer_name clkbuf_spine_delay -net_name clknet_spine_delay
        incr added
        estimate_parasitics $estimate
        puts [format "clock balance: round %d, north spine %.1f ps before the latest slice at %.1f ps" $round $lead $latest]
    }

    for {set round 0} {$round < $rounds} {incr round} {
        set early {}
        dict for {name members} $groups {
            if {$latest - [clock_tap_arrival $members] > $tolerance} {
                lappend early $name
            }
        }
        if {![llength $early]} {
            break
        }
        foreach name $early {
            insert_buffer -load_pins [get_pins $name/A] -buffer_cell $buffer \
                -buffer_name clkbuf_tap_delay -net_name clknet_tap_delay
            incr added
        }
        estimate_parasitics $estimate
        puts [format "clock balance: round %d, %d taps more than %.0f ps before the latest slice at %.1f ps" \
            $round [llength $early] $tolerance $latest]
    }
    return $added
}

# Report each tap's arrival
proc report_clock_taps {groups label} {
    dict for {name members} $groups {
        puts [format "clock balance: %s, %s at %.1f ps, %d registers" $label $name [clock_tap_arrival $members] \
            [expr {[string match u_slice* $members] ? 1 : [llength $members]}]]
    }
}

# Delay axil_aclk to clk's registers
# Each buffer goes on the port's net, ahead of the whole axil_aclk tree, as
# in the tree stage.
proc delay_register_clock {corner buffer tolerance estimate} {
    set block [ord::get_db_block]
    set added 0
    while {[mean_clock_arrival clk $corner] - [mean_clock_arrival axil_aclk $corner] > $tolerance} {
        set root [[$block findBTerm axil_aclk] getNet]
        insert_buffer -net [get_nets [$root getName]] -buffer_cell $buffer \
            -buffer_name clkbuf_axil_route_delay -net_name clknet_axil_route_delay
        estimate_parasitics $estimate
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
proc delay_early_leaves {buffer skew tolerance rounds estimate} {
    set leaves {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set arrival {pins {
        expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}
    }}
    set sinks [concat {*}[dict values $leaves]]
    set mean [apply $arrival $sinks]
    set selected [dict filter $leaves script {net pins} {expr {$mean - [apply $arrival $pins] > $skew}}]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set early [dict filter $selected script {net pins} {expr {$mean - [apply $arrival $pins] > $tolerance}}]
        if {![dict size $early]} break
        dict for {net pins} $early {
            insert_buffer -load_pins $pins -buffer_cell $buffer \
                -buffer_name clkbuf_leaf_delay -net_name clknet_leaf_delay
            incr added
        }
        estimate_parasitics $estimate
        puts [format "clock balance: round %d, %d leaves more than %.0f ps before the late mean of %.1f ps" \
            $round [dict size $early] $tolerance $mean]
    }
    dict for {net pins} $selected {
        set lead [expr {$mean - [apply $arrival $pins]}]
        if {$lead > $tolerance} {
            puts [format "clock balance: leaf of %s still %.1f ps early" [get_full_name [lindex $pins 0]] $lead]
        }
    }
    return $added
}

# Delay the early taps, the early leaves and axil_aclk
# The two clocks are timed as one system, so a register tree that is
# clocked early on either side costs hold buffers at every crossing. The
# axil_aclk buffers go on the port's net, ahead of its whole tree.
proc balance_clock_trees {groups estimate} {
    set taps [delay_clock_taps $groups $::env(TOP_CLOCK_DELAY_BUFFER) [expr {$::env(TOP_TRUNK_DELAY_STEP) / 2.0}] \
        $::env(TOP_TRUNK_BALANCE_ROUNDS) $estimate]
    set leaves [delay_early_leaves $::env(TOP_CLOCK_DELAY_BUFFER) $::env(TOP_CTS_MAX_SKEW) \
        $::env(TOP_CLOCK_BALANCE_TOLERANCE) $::env(TOP_CLOCK_LEAF_ROUNDS) $estimate]
    set register [delay_register_clock slow $::env(TOP_CLOCK_DELAY_BUFFER) $::env(TOP_CLOCK_BALANCE_TOLERANCE) $estimate]
    return "$taps delay buffers on the trunk's taps, $leaves on the top's early leaves, $register on axil_aclk"
}
