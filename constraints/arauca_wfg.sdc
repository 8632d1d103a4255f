# arauca_wfg timing constraints, modes func, shift and capture (SIGNOFF_MODE), and layout for the flow

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# drivers and loads
# The sync bus comes from the abutted neighbour's output buffer and goes to the other
# neighbour's input buffer. The sample streams go to the element serializers. The chip
# drives the loopback, APB, reset, strap and scan ports.
set neighbour_driver sg13g2_buf_4
set neighbour_load 0.005
set serializer_load 0.010
set chip_driver sg13g2_buf_4
set chip_load 0.010
set clock_driver sg13g2_buf_8

# port budgets in ns
set sync_budget 2.6
set sample_budget 3.3
set loopback_budget 3.6
set apb_budget 8.0
set shift_budget 10.0


# clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set apb_period 40.0
    set core_uncertainty 1.2
    set apb_uncertainty 1.2
} else {
    # 150 MHz grade; the specification's 137.5 MHz is 7.2727 ns
    set core_period 6.6667
    set apb_period 20.0
    set core_uncertainty 0.2182
    set apb_uncertainty 0.6
}
# Capture is timed at the grade unless CAPTURE_PERIOD gives another core period, which is how
# the fastest capture clock is found.
if {$mode eq "capture" && [info exists ::env(CAPTURE_PERIOD)]} {
    set core_period $::env(CAPTURE_PERIOD)
}
# A crossing between the clocks and an asynchronous input each get one core period, which
# follows the grade because a synchronized request is seen two core edges after it rises. In shift
# mode the resets bypass their synchronizers onto the whole reset tree, and the tester holds
# them for a shift period, so the bound there is 40 ns.
set crossing_bound $core_period

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $apb_uncertainty [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_apb}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan controls
# The layout mode leaves the scan enable free, so that repair sees the functional and the
# shift paths.
switch $mode {
    func {
        # Functional mode holds the scan enable low and keeps the reset synchronizers in the path.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports scan_mode]
    }
    shift {
        # Shift mode covers the whole scan test at the shift clock, capture cycles included, so
        # the scan enable switches and its network is timed to the test protocol (the plan,
        # section Scan). The reset ports bypass the synchronizers.
        set_case_analysis 1 [get_ports scan_mode]
    }
    capture {
        # Capture cycles at the core clock, with the scan enable low and the reset ports driving
        # the reset trees through the synchronizers' bypass. clk_apb keeps its own period.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports scan_mode]
    }
    layout {
        # The layout keeps the reset synchronizers in the path, as in functional mode, because
        # scan_mode is static in both modes and its own paths need no repair.
        set_case_analysis 0 [get_ports scan_mode]
    }
}

# ports
set sync_inputs [get_ports {sync_in_time* sync_in_strobe sync_in_cmd*}]
set sync_outputs [get_ports {sync_out_time* sync_out_strobe sync_out_cmd*}]
set sample_outputs [get_ports {smp0_* smp1_* smp2_* smp3_*}]
set loopback_inputs [get_ports {lb_i* lb_q* lb_valid}]
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_inputs [get_ports {scan_in[8]}]
set apb_scan_outputs [get_ports {scan_out[8]}]
set asynchronous_inputs [get_ports {rst_core_n rst_apb_n pos_strap*}]

set_driving_cell -lib_cell $neighbour_driver -pin X $sync_inputs
set_driving_cell -lib_cell $chip_driver -pin X \
    [concat $loopback_inputs $apb_inputs $core_scan_inputs $apb_scan_inputs $asynchronous_inputs]
set_driving_cell -lib_cell $clock_driver -pin X [get_ports {clk_core clk_apb}]
set_load $neighbour_load $sync_outputs
set_load $serializer_load $sample_outputs
set_load $chip_load [concat $apb_outputs $core_scan_outputs $apb_scan_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival clk_apb]

proc budget {outside inputs outputs delay} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

if {$mode eq "shift"} {
    budget $core_outside [concat $sync_inputs $loopback_inputs $core_scan_inputs] \
        [concat $sync_outputs $sample_outputs $core_scan_outputs] $shift_budget
    budget $apb_outside [concat $apb_inputs $apb_scan_inputs] [concat $apb_outputs $apb_scan_outputs] $shift_budget
} else {
    budget $core_outside $sync_inputs $sync_outputs $sync_budget
    budget $core_outside {} $sample_outputs $sample_budget
    budget $core_outside $loopback_inputs {} $loopback_budget
    budget $apb_outside $apb_inputs $apb_outputs $apb_budget
    budget $core_outside $core_scan_inputs $core_scan_outputs [expr {0.5 * $core_period}]
    budget $apb_outside $apb_scan_inputs $apb_scan_outputs [expr {0.5 * $apb_period}]
}

# asynchronous inputs
# rst_core_n and rst_apb_n assert asynchronously and are released through two-stage
# synchronizers, and pos_strap is static while the core runs. Their paths keep a bound
# and need no hold check. The input delays only name a clock for them.
budget $core_outside [get_ports {rst_core_n pos_strap*}] {} 0.0
budget $apb_outside [get_ports rst_apb_n] {} 0.0
# In capture the tester changes the resets and the strap only in shift cycles and holds them
# through the capture pulses, so their bound stays the shift period.
set asynchronous_bound [expr {$mode eq "capture" ? 40.0 : $crossing_bound}]
set_max_delay -ignore_clock_latency $asynchronous_bound -from $asynchronous_inputs
# Hold does not apply to the resets and the strap, which are asynchronous to both clocks.
set_false_path -hold -from $asynchronous_inputs

# clk_apb and clk_core crossing
# APB requests cross in a four-phase request and acknowledge handshake through two-stage
# synchronizers. Address and data are loaded before the request rises and have no reset, so
# they stay still until the acknowledge returns, through an APB reset too. Each path is bounded
# to one core period, so that the held data settles before the synchronized request.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The acknowledge and the read data and error towards clk_apb are bounded alike. The response is
# loaded before the acknowledge rises and has no reset, so a core reset leaves it still.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Hold does not apply between the two clocks, whose phase is free.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Nor towards clk_apb.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# memory test enables
# A_BIST_EN has no setup or hold arc in the SRAM Liberty, so each macro's pin would be an
# unconstrained endpoint. The memory test controller keeps A_MEN and A_BIST_MEN low for a core
# cycle on each side of every change of it, which is the SRAM datasheet's rule, so one core
# period bounds the path and hold needs no check. The bench asserts the rule at every macro.
set bist_enables [get_pins */A_BIST_EN]
set_max_delay $core_period -to $bist_enables
# The quiet cycle after each change covers hold.
set_min_delay 0 -to $bist_enables
