# Capture cycles of the scan test, flat, at one corner and one core period

set corner $::env(FLAT_CORNER)
if {[catch {source scripts/flat_design.tcl} message]} {
    puts "capture timing $corner: cannot run: $message: FAIL"
    exit 1
}

# The figures belong to capture only if the constraints hold the scan test's state and the
# period asked for.
set failures {}
foreach {port value} {scan_mode 1 scan_en 0} {
    with_output_to_variable constant [list report_constant [get_ports $port]]
    if {![regexp -line "^\\s*${port}\\s+${value}(\\s|\$)" $constant]} {
        lappend failures "the constraints do not hold $port at $value"
    }
}
set core_clock [get_clocks -quiet clk_core]
if {![llength $core_clock]} {
    puts "capture timing $corner: cannot run: no clock clk_core: FAIL"
    exit 1
}
set period [get_property $core_clock period]
if {[info exists ::env(CAPTURE_PERIOD)] && abs($period - $::env(CAPTURE_PERIOD)) > 1e-4} {
    lappend failures "clk_core runs at $period ns and not at $::env(CAPTURE_PERIOD) ns"
}

puts "clocks"
foreach clock [all_clocks] {
    puts [format "  %-9s %8.4f ns" [get_name $clock] [get_property $clock period]]
}

# worst paths of each group, the worst first
report_checks -path_delay max -sort_by_slack -format end -digits 3
report_checks -path_delay min -sort_by_slack -format end -digits 3
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3

set ends {}
foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if {$worst eq ""} {
        lappend failures "no $check path is timed"
        continue
    }
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    lappend ends [format "%s %.4f ns from %s to %s" $check $slack $start $end]
}
if {[llength $flat_unannotated]} {
    lappend failures "[llength $flat_unannotated] drivers without parasitics, such as [lindex $flat_unannotated 0]"
}
if {[llength $flat_unextracted]} {
    puts "note: no parasitics for [join $flat_unextracted {, }]"
}
if {!$::clock_tree_built} {
    puts "note: ideal clocks"
}

# No limit applies, so a negative slack is a figure and not a failure.
set summary [format "capture timing %s at %.4f ns: %s" $corner $period [join $ends {, }]]
if {[llength $failures]} {
    puts "$summary: FAIL, [join $failures {, }]"
    exit 1
}
puts $summary
