# Clock arrival report

# Report the mean arrival of each clock and at the slices
# The slices' registers are clocked at their clk pin's arrival plus the
# insertion delay of their timing view.
proc report_clock_arrival {label} {
    foreach clock {clk axil_aclk} {
        puts [format "clock tree: %s, %s arrives %.1f ps at the top's registers" \
            $label $clock [mean_clock_arrival $clock slow]]
    }
    set total 0.0
    set count 0
    foreach pin [get_pins u_slice*/clk] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    puts [format "clock tree: %s, clk arrives %.1f ps at the slices' clk pins" $label [expr {$total / $count}]]
}
