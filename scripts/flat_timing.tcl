# Setup and hold across the hierarchy, flat, in one mode at one corner

set session "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
if {[catch {source scripts/flat_design.tcl} message]} {
    puts "flat timing $session: cannot run: $message: FAIL"
    exit 1
}

report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set failures {}
foreach {check slack} [list setup $setup hold $hold] {
    if {$slack > 1e20} {
        lappend failures "no $check path is timed"
    } elseif {$slack < 0} {
        lappend failures "negative $check slack"
    }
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

set summary [format "flat timing %s: setup WNS %.3f ns, hold WNS %.3f ns" $session $setup $hold]
if {[llength $failures]} {
    puts "$summary: FAIL, [join $failures {, }]"
    exit 1
}
puts "$summary: PASS"
