# Two abutted instances timed by their Liberty view alone, at one corner

set block $::env(ABUT_BLOCK)
set clock_port $::env(ABUT_CLOCK)
set corner $::env(ABUT_CORNER)

proc fail {message} {
    puts "ABUTMENT FAIL $::block $::corner: $message"
    exit 1
}

if {![file readable $::env(ABUT_LIB)]} {
    fail "cannot run: missing $::env(ABUT_LIB)"
}
read_liberty $::env(ABUT_LIB)
set cells [get_lib_cells -quiet */$block]
if {[llength $cells] != 1} {
    fail "cannot run: [llength $cells] Liberty cells named $block"
}
set library [lindex [split [get_full_name [lindex $cells 0]] /] 0]

# abutted pair
# ABUT_PAIRS lists each output of the western instance with the input of the eastern one that
# it meets. Buses meet bit for bit, most significant first.
proc indexes {port} {
    set found [lmap pin [get_lib_pins -quiet $::library/$::block/$port\[*\]] {
        regsub {.*\[(\d+)\]$} [get_name $pin] {\1}
    }]
    if {[llength $found]} {
        return [lsort -integer -decreasing $found]
    }
    if {[llength [get_lib_pins -quiet $::library/$::block/$port]]} {
        return {{}}
    }
    return {}
}

set west [list ".$clock_port\(clock\)"]
set east [list ".$clock_port\(clock\)"]
set wires {}
foreach {output input} $::env(ABUT_PAIRS) {
    set width [llength [indexes $output]]
    if {!$width || $width != [llength [indexes $input]]} {
        fail "cannot run: $output has $width bits and $input [llength [indexes $input]]"
    }
    set bus {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bus "abut_[llength $wires]"
        lappend wires "abut_[llength $wires]"
    }
    lappend west ".$output\(\{[join $bus {, }]\}\)"
    lappend east ".$input\(\{[join $bus {, }]\}\)"
}

set harness [file rootname $::env(ABUT_TABLE)].v
set out [open $harness w]
puts $out "module abutted_pair (clock);"
puts $out "  input clock;"
puts $out "  wire [join $wires {, }];"
puts $out "  $block u_west ([join $west {, }]);"
puts $out "  $block u_east ([join $east {, }]);"
puts $out "endmodule"
close $out
read_verilog $harness
link_design abutted_pair

# clock and conditions
# The chip's tree reaches both clock pins from one source with the same latency, so the latency
# cancels in every check, while its slew enters the views' tables. The clock is propagated so
# that each view's own insertion delay counts on both sides, which an ideal clock leaves out.
# The uncertainty and the derates are the instance's own constraints'.
create_clock -name $clock_port -period $::env(ABUT_PERIOD) [get_ports clock]
set_propagated_clock [all_clocks]
set_clock_latency -source $::env(ABUT_CHIP_LATENCY) [get_clocks $clock_port]
set_input_transition $::env(ABUT_CHIP_SLEW) [get_ports clock]
set_clock_uncertainty -setup $::env(ABUT_SETUP_UNCERTAINTY) [get_clocks $clock_port]
set_clock_uncertainty -hold $::env(ABUT_HOLD_UNCERTAINTY) [get_clocks $clock_port]
set_timing_derate -early -cell_delay [expr {1 - $::env(ABUT_DERATE)}]
set_timing_derate -late -cell_delay [expr {1 + $::env(ABUT_DERATE)}]
set_timing_derate -early -net_delay [expr {1 - $::env(ABUT_DERATE)}]
set_timing_derate -late -net_delay [expr {1 + $::env(ABUT_DERATE)}]

# sync paths
set endpoints [get_pins u_east/*]
report_checks -path_delay max -to $endpoints -format full_clock_expanded -digits 3
report_checks -path_delay min -to $endpoints -format full_clock_expanded -digits 3
set failures {}
set result {}
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -to $endpoints -group_path_count [expr {2 * [llength $wires]}] -endpoint_path_count 1]
    set slacks [lmap end $ends {get_property $end slack}]
    set timed [llength [lsort -unique [lmap end $ends {get_full_name [get_property $end endpoint]}]]]
    if {$timed < [llength $wires]} {
        lappend failures "$timed of [llength $wires] eastern inputs have a $check check"
    }
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    if {$worst ne "none" && $worst < 0} {
        lappend failures "negative $check slack"
    }
    lappend result [expr {$worst eq "none" ? "$check none" : [format "%s WNS %.3f ns" $check $worst]}]
}

set summary "$block $corner: [llength $wires] abutted bits, [join $result {, }]"
set out [open $::env(ABUT_TABLE) w]
puts $out $summary
close $out
if {[llength $failures]} {
    puts "ABUTMENT FAIL $summary: [join $failures {, }]"
    exit 1
}
puts "ABUTMENT PASS $summary"
