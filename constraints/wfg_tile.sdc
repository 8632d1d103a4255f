# wfg_tile timing constraints, modes func and shift (SIGNOFF_MODE), and layout for the flow

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# drivers and loads
# The top drives every tile input through a repeater and loads every output with a
# repeater input and a short wire.
set data_driver sg13g2_buf_4
set clock_driver sg13g2_buf_8
set output_load 0.010

# port budgets as shares of the period
# Every tile port is registered inside the tile, so the tile needs about a nanosecond
# behind each port. The remaining time goes to the top, whose feeder registers, repeaters
# and output strip sit outside the tile. At the 150 MHz grade the top gets 3.67 ns and the
# tile 3.0 ns of each port path.
set input_share 0.55
set output_share 0.55
set shift_port_delay 10.0

# clk_core
if {$mode eq "shift"} {
    set period 40.0
    set setup_uncertainty 1.2
} else {
    # 150 MHz grade; the specification's 137.5 MHz is 7.2727 ns
    set period 6.6667
    set setup_uncertainty 0.2182
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
# scan_mode reaches nothing inside the tile, so only the enable is set. Shift mode covers the
# whole scan test at the shift clock, capture cycles included, so the enable switches there and
# its network is timed to the test protocol (the plan, section Scan).
switch $mode {
    func {
        # Functional mode holds the scan enable low.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ports
set data_inputs [get_ports {rst_core_n fd_* scan_en scan_mode scan_in*}]
set data_outputs [get_ports {smp_* ref_* scan_out*}]
set_driving_cell -lib_cell $data_driver -pin X $data_inputs
set_driving_cell -lib_cell $clock_driver -pin X [get_ports clk_core]
set_load $output_load $data_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

if {$mode eq "shift"} {
    set input_delay $shift_port_delay
    set output_delay $shift_port_delay
} else {
    set input_delay [expr {$input_share * $period}]
    set output_delay [expr {$output_share * $period}]
}
set_input_delay {*}$outside -max $input_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_delay $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
