# Slice constraints

# Pick the mode
# The layout mode is the functional mode with scan_en left free, so that the
# flow buffers the scan enable and repairs shift hold.
set mode layout
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {layout func shift capture mbist}} {
    error "wtp_slice.sdc: unknown mode $mode"
}

set_units -time ps -capacitance fF

# Core clock
set clock_period 941
if {$mode eq "shift"} {
    set clock_period 10000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Limit clock slew
# Sign-off allows 60 ps at the register clock pins at the typical corner. The
# limit stands here for every corner, so that the tree is built to meet it at
# the slow one.
set_max_transition -clock_path 60 [get_clocks clk]

# Hold the test pins per mode
# In shift mode every scan flop takes SI and every clock gate is open; in
# capture mode the SRAM read data is blocked, as on the tester.
switch $mode {
    layout {
        set_case_analysis 0 [get_ports test_mode]
    }
    func -
    mbist {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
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

# Derate the SRAMs twice as much
# The SRAM models have a typical view only, so their delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeram*]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress from the top's south pins
# The top has no register here: 518 ps outside the top, then 120 ps of the
# top's wire and repeaters across the lower slice row. The upper row's
# crossing took 161 ps at the slow corner in run t30, where in_valid and
# in_sop missed first, so those two get 142 ps and reach their registers,
# clock gates and in_ready logic sooner; 182 ps missed inside the slice by
# 17 ps (run s12) and 157 ps by 5.5 ps (run s13). Hold is repaired once, on the top's side: with a least
# delay of 0 the slice put three or four hold buffers, about 40 ps each at
# the slow corner, on most ingress pins, while the top's crossing already
# gives the pins of u_slice3 and u_slice4 a median of 39 and 62 ps at the
# fast corner (run t30). The slice takes 40 ps, and the top adds hold delay
# where its own paths are shorter.
set ingress [get_ports -filter "direction == input" in_*]
set_input_delay {*}$outside -max 638 $ingress
set_input_delay {*}$outside -max 660 [get_ports {in_valid in_sop}]
set_input_delay {*}$outside -min 40 $ingress

# Ingress ready to the top's south pins
# 518 ps outside the top, then 202 ps for the top's wire across the lower
# slice row, its reset gate and its port buffer, which took 153 ps and missed
# by 60 ps in run t15 against the 120 ps given before.
set_output_delay {*}$outside -max 720 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Ports from the top's registers
# The top's side takes 120 ps of wire and 100 ps at its register.
set from_top [get_ports -filter "direction == input" {rst_n out_ready atsreq_* atscpl_* inv_* cfg_* mbist_*}]
set_input_delay {*}$outside -max 220 $from_top
set_input_delay {*}$outside -min 0 $from_top

# Output ready from the merge
# The merge's beat_ready register stands in the middle of the north strip,
# and its path to the outer columns' out_ready took 345 ps of clock to output
# and wire at global route, and missed by 16 ps after routing, while the
# slice met its side with 80 ps to spare (run t111). The top's side takes
# 300 ps.
set_input_delay {*}$outside -max 300 [get_ports out_ready]

# Ports to the top's registers
# The outer columns' outputs cross up to 400 um of the top, partly over the
# upper slice row, to the merge and the ATS arbiter in the middle of the
# north strip, through two gates there. With 220 ps they missed by 63 ps in
# run t15, while the slice met its side with 220 ps to spare, so the top's
# side takes 520 ps.
set to_top [get_ports -filter "direction == output" {out_* atsreq_* inv_* evt_* mbist_*}]
set_output_delay {*}$outside -max 520 $to_top
set_output_delay {*}$outside -min 0 $to_top

# Scan enable and test mode
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 220 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# Scan chains
# A chain enters from a lockup latch upstream, which passes data while clk is
# low, so scan_in counts from the falling edge.
set_input_delay {*}$outside -clock_fall -max 200 [get_ports scan_in*]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
