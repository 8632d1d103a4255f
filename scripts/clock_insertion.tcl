# Clock insertion delay and skew at every flop, flat, in one mode at one corner

set clock $::env(CLOCK_NAME)
set insertion_max $::env(CLOCK_INSERTION_MAX)
set skew_max $::env(CLOCK_SKEW_MAX)
set session "$clock $::env(FLAT_MODE) $::env(FLAT_CORNER)"
if {[catch {source scripts/flat_design.tcl} message]} {
    puts "CLOCK INSERTION FAIL $session: cannot run: $message"
    exit 1
}

# arrivals
# Each pin's arrival lies midway between its early and its late arrival, which removes the
# derates as the sign-off report's own clock figures do. SRAMs are listed apart, since the
# limit is on flops.
set flops {}
set memories {}
foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set entry [list [get_full_name $pin] $arrival [get_property $pin arrival_max_rise]]
    if {[get_property $cell is_memory]} {
        lappend memories $entry
    } else {
        lappend flops $entry
    }
}
set falling [llength [all_registers -fall_clock $clock -clock_pins -edge_triggered]]

set failures {}
if {!$::clock_tree_built} {
    lappend failures "ideal clocks give no insertion delay"
}
if {![llength $flops]} {
    lappend failures "no flop on $clock"
    puts "CLOCK INSERTION FAIL $session: [join $failures {, }]"
    exit 1
}
if {$falling} {
    lappend failures "$falling registers on the falling edge, which this check does not measure"
}

# worst pins
set flops [lsort -real -index 1 $flops]
set count [expr {min(5, [llength $flops])}]
puts "latest flops (midway, late):"
foreach entry [lreverse [lrange $flops end-[expr {$count - 1}] end]] {
    puts [format "  %7.3f %7.3f  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
puts "earliest flops (midway, late):"
foreach entry [lrange $flops 0 [expr {$count - 1}]] {
    puts [format "  %7.3f %7.3f  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
foreach entry [lsort -real -index 1 $memories] {
    puts [format "SRAM clock pin %7.3f %7.3f  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}

set earliest [lindex $flops 0 1]
set latest [lindex $flops end 1]
set skew [expr {$latest - $earliest}]
if {$latest > $insertion_max} {
    lappend failures [format "insertion %.3f ns over %.3f ns at %s" $latest $insertion_max [lindex $flops end 0]]
}
if {$skew > $skew_max} {
    lappend failures [format "skew %.3f ns over %.3f ns" $skew $skew_max]
}

set summary [format "%s: %d flops, insertion %.3f to %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" \
    $session [llength $flops] $earliest $latest $insertion_max $skew $skew_max]
if {[llength $failures]} {
    puts "CLOCK INSERTION FAIL $summary: [join $failures {, }]"
    exit 1
}
puts "CLOCK INSERTION PASS $summary"
