# Top constraints

# Pick the mode
# The layout mode is the functional mode without the setup checks of the scan
# chains. The flow repairs setup in it, and the chains' hold in a pass of its
# own in shift mode.
set mode layout
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {layout func shift capture mbist}} {
    error "wtp_top.sdc: unknown mode $mode"
}

set_units -time ps -capacitance fF

# Core clock
set core_period 941
if {$mode eq "shift"} {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]

# Register clock
# axil_aclk is divided by two outside the block, so its rising edges meet
# every other rising edge of clk and the two are timed as one system. In shift
# mode the divider is bypassed and both pulse at the shift rate.
if {$mode eq "shift"} {
    create_clock -name axil_aclk -period 10000 -waveform {0 5000} [get_ports axil_aclk]
} else {
    create_clock -name axil_aclk -period 1882 -waveform {0 941} [get_ports axil_aclk]
}

# Test clock
create_clock -name tck -period 40000 [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Limit clock slew
# Sign-off allows 60 ps at the register clock pins at the typical corner, as
# in the slice. The limit stands here for every corner, so that the tree is
# built to meet it at the slow one.
set_max_transition -clock_path 60 [all_clocks]

# Hold the test pins per mode
# test_mode leaves the TAP through a dont-touch buffer, whose output is held
# so that the TAP itself stays timed. In shift mode every scan flop takes SI
# and every clock gate is open; in capture mode the SRAM read data is blocked.
set test_mode_pin [get_pins -quiet u_test_mode_buf.u_buf/Y]
if {[llength $test_mode_pin] == 0} {
    set test_mode_pin [get_pins u_test_mode_buf/u_buf/Y]
}
switch $mode {
    layout -
    func -
    mbist {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 $test_mode_pin
    }
    shift {
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 $test_mode_pin
    }
    capture {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 $test_mode_pin
    }
}

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axil_aclk]
set test [at_mean_arrival tck]

# Ingress from the DMA engines
set ingress [get_ports -filter "direction == input" in*]
set_input_delay {*}$core -max 518 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 518 [get_ports in*_ready]
set_output_delay {*}$core -min 0 [get_ports in*_ready]

# TX stream to the transaction layer
set_output_delay {*}$core -max 423 [get_ports -filter "direction == output" tx_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" tx_*]
set_input_delay {*}$core -max 423 [get_ports tx_ready]
set_input_delay {*}$core -min 0 [get_ports tx_ready]

# ATS requests, completions and invalidations
set_input_delay {*}$core -max 376 [get_ports -filter "direction == input" ats_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ats_*]
set_output_delay {*}$core -max 376 [get_ports -filter "direction == output" ats_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ats_*]

# AXI4-Lite register port
set_input_delay {*}$register -max 941 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$register -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$register -max 941 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$register -min 0 [get_ports -filter "direction == output" s_axil_*]

# JTAG
# The tester drives tms and tdi a quarter period after the rising edge of tck
# and samples tdo, which changes on the falling edge, at the next rising edge.
set_input_delay {*}$test -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 10000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# Scan enable
set_input_delay {*}$core -max 220 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan chains
set_input_delay {*}$core -max 200 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 200 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Time the chains at the shift period outside shift mode
# A scan flop takes SI only while scan_en is 1, which is shift mode alone, and
# sign-off times shift at 10 ns. The library checks SI against the clock even
# with SE held at 0, so every other mode gives each chain hop ten periods of
# its capturing clock (9.41 ns on clk): into SI, into the lockup latches, into
# the slices' scan_in and to scan_out. Hold stays at the launching edge, and
# the flow repairs it in shift mode as well. The equivalence check of the
# stitched top, with scan_en held at 0, proves that no chain hop reaches a
# functional register or output in these modes.
if {$mode in {layout func capture mbist}} {
    set scan_inputs [get_pins -quiet */SI]
    set lockups [get_cells -quiet -filter "ref_name =~ DLLx*" *]
    set lockup_inputs [get_pins -quiet -of_objects $lockups -filter "name == D"]
    set chain_ends [concat $scan_inputs $lockup_inputs [get_pins u_slice*/scan_in*] [get_ports scan_out*]]
    set_multicycle_path -setup 10 -to $chain_ends
    set_multicycle_path -hold -end 9 -to $chain_ends
}

# Bound the asynchronous resets
# Each reset is asserted without a clock and released through a synchronizer,
# so its path is bounded to one period of its domain.
set_max_delay 941 -ignore_clock_latency -from [get_ports {por_n rst_n}]

# Drop the core resets' hold check, since they have no launching clock
set_false_path -hold -from [get_ports {por_n rst_n}]

# Bound the AXI4-Lite reset to one axil_aclk period
set_max_delay 1882 -ignore_clock_latency -from [get_ports axil_aresetn]

# Drop the AXI4-Lite reset's hold check, since it has no launching clock
set_false_path -hold -from [get_ports axil_aresetn]

# Bound the TAP reset to one tck period
set_max_delay 40000 -ignore_clock_latency -from [get_ports trst_n]

# Drop the TAP reset's hold check, since it has no launching clock
set_false_path -hold -from [get_ports trst_n]

# Bound the crossings from the TAP
# tck is asynchronous to both core clocks and every crossing passes a
# synchronizer, so each path gets one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk axil_aclk}]

# Drop hold on the crossings from the TAP, which are asynchronous
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk axil_aclk}]

# Bound the crossings into the TAP to one core period
set_max_delay 941 -ignore_clock_latency -from [get_clocks {clk axil_aclk}] -to [get_clocks tck]

# Drop hold on the crossings into the TAP, which are asynchronous
set_false_path -hold -from [get_clocks {clk axil_aclk}] -to [get_clocks tck]
