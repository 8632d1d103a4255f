# Both clock pins of every SRAM on one net with equal arrival, flat, in one mode at one corner

set tolerance $::env(CLOCK_PINS_TOLERANCE)
set session "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
if {[info exists ::env(CLOCK_PINS_STAGE)]} {
    append session " at $::env(CLOCK_PINS_STAGE)"
}
if {[catch {source scripts/flat_design.tcl} message]} {
    puts "CLOCK PINS FAIL $session: cannot run: $message"
    exit 1
}

# A_BIST_CLK must follow A_CLK exactly. A BIST read runs on A_BIST_CLK, while the Liberty
# gives A_DOUT an arc from A_CLK alone, so the macro's clock multiplexer must never see two
# edges.
set failures {}
set macros 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $cell]
    set clock [get_pins -quiet $name/A_CLK]
    set bist [get_pins -quiet $name/A_BIST_CLK]
    if {![llength $clock] || ![llength $bist]} {
        continue
    }
    incr macros
    set clock_net [get_nets -quiet -of_objects $clock]
    set bist_net [get_nets -quiet -of_objects $bist]
    if {![llength $clock_net] || ![llength $bist_net]} {
        lappend failures "$name: a clock pin is unconnected"
        continue
    }
    set clock_net [get_full_name $clock_net]
    set bist_net [get_full_name $bist_net]
    set line [format "%s: A_CLK on %s, A_BIST_CLK on %s" $name $clock_net $bist_net]
    if {$clock_net ne $bist_net} {
        lappend failures "$name: A_BIST_CLK on $bist_net, not on the net of A_CLK ($clock_net)"
    }
    foreach edge {max_rise min_rise} {
        set arrival_clock [get_property $clock arrival_$edge]
        set arrival_bist [get_property $bist arrival_$edge]
        if {![string is double -strict $arrival_clock] || ![string is double -strict $arrival_bist]} {
            lappend failures "$name: no $edge arrival at both clock pins"
            continue
        }
        set difference [expr {abs($arrival_bist - $arrival_clock)}]
        append line [format ", %s %.4f and %.4f ns" $edge $arrival_clock $arrival_bist]
        if {$difference > $tolerance} {
            lappend failures [format "%s: %s arrival differs by %.4f ns" $name $edge $difference]
        }
    }
    puts $line
}

if {!$::clock_tree_built} {
    lappend failures "ideal clocks give no arrival"
}
if {!$macros} {
    lappend failures "no SRAM with both clock pins"
}
set summary [format "%s: %d SRAMs, arrival tolerance %.4f ns" $session $macros $tolerance]
if {[llength $failures]} {
    puts "CLOCK PINS FAIL $summary: [join $failures {; }]"
    exit 1
}
puts "CLOCK PINS PASS $summary"
