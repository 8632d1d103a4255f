# Two abutted instances, west and east, timed by their LEF and Liberty views alone at one corner

set block $::env(ABUT_BLOCK)
set corner $::env(ABUT_CORNER)
set clock_port $::env(ABUT_CLOCK)
set skew $::env(ABUT_SKEW)

proc fail {message} {
    puts "ABUTMENT FAIL $::block $::corner: $message"
    exit 1
}

foreach file [concat $::env(ABUT_WEST_LEF) $::env(ABUT_EAST_LEF) $::env(ABUT_TECH_LEF) $::env(ABUT_LIB) $::env(ABUT_CELLS)] {
    if {![file readable $file]} {
        fail "cannot run: missing $file"
    }
}

# LEF pins
# Each side's abstract gives its width and, for every pin, the shapes of its first port as
# {layer x1 y1 x2 y2} in um.
proc read_abstract {path} {
    set file [open $path]
    set macro ""
    set pin ""
    set layer ""
    set width ""
    set pins {}
    foreach line [split [read $file] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1] }
            SIZE { if {$macro eq $::block} { set width [lindex $words 1] } }
            PIN { set pin [lindex $words 1] }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {$macro eq $::block && $pin ne ""} {
                    dict lappend pins $pin [list $layer {*}[lrange $words 1 4]]
                }
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                }
            }
        }
    }
    close $file
    if {$width eq ""} {
        fail "cannot run: $path has no macro $::block"
    }
    return [list $width $pins]
}

lassign [read_abstract $::env(ABUT_WEST_LEF)] west_width west_pins
lassign [read_abstract $::env(ABUT_EAST_LEF)] east_width east_pins

# technology layers: sheet resistance in ohm, area and edge capacitance in pF per um
set layers {}
set file [open $::env(ABUT_TECH_LEF)]
set layer ""
foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER { if {[llength $words] == 2} { set layer [lindex $words 1] } }
        RESISTANCE { if {[lindex $words 1] eq "RPERSQ"} { dict set layers $layer resistance [lindex $words 2] } }
        CAPACITANCE { if {[lindex $words 1] eq "CPERSQDIST"} { dict set layers $layer area [lindex $words 2] } }
        EDGECAPACITANCE { dict set layers $layer edge [lindex $words 1] }
    }
}
close $file

# pairs
# Every sync_out_* bit of the western instance meets the sync_in_* bit of the same name on the
# eastern one. The pins must lie on one layer at the same height, so that abutment joins them
# straight across the shared edge. The gap between their facing ends is the only wire.
set pairs {}
foreach pin [lsort -dictionary [dict keys $west_pins]] {
    if {[string match sync_out_* $pin]} {
        lappend pairs $pin [string map {sync_out_ sync_in_} $pin]
    }
}
foreach pin [dict keys $east_pins] {
    if {[string match sync_in_* $pin] && ![dict exists $west_pins [string map {sync_in_ sync_out_} $pin]]} {
        fail "$pin of the eastern instance has no sync_out_ pin on the western one"
    }
}
if {![llength $pairs]} {
    fail "cannot run: no sync_out_ pins in $::env(ABUT_WEST_LEF)"
}

set mismatches {}
set wires {}
set longest 0.0
foreach {output input} $pairs {
    if {![dict exists $east_pins $input]} {
        lappend mismatches "$input missing"
        continue
    }
    set found 0
    foreach west [dict get $west_pins $output] {
        lassign $west layer west_x1 west_y1 west_x2 west_y2
        foreach east [dict get $east_pins $input] {
            lassign $east east_layer east_x1 east_y1 east_x2 east_y2
            if {$layer ne $east_layer || $west_y1 != $east_y1 || $west_y2 != $east_y2} {
                continue
            }
            set gap [expr {$west_width + $east_x1 - $west_x2}]
            if {!$found || $gap < [dict get $wires $output gap]} {
                dict set wires $output [dict create input $input layer $layer gap $gap width [expr {$west_y2 - $west_y1}]]
            }
            set found 1
        }
    }
    if {!$found} {
        set west [lindex [dict get $west_pins $output] 0]
        set east [lindex [dict get $east_pins $input] 0]
        lappend mismatches [format "%s at y %s to %s on %s meets %s at y %s to %s on %s" \
            $output [lindex $west 2] [lindex $west 4] [lindex $west 0] \
            $input [lindex $east 2] [lindex $east 4] [lindex $east 0]]
        continue
    }
    set longest [expr {max($longest, [dict get $wires $output gap])}]
}
if {[llength $mismatches]} {
    fail "[llength $mismatches] of [expr {[llength $pairs] / 2}] sync pins do not meet: [join [lrange $mismatches 0 4] {; }]"
}

# Liberty
read_liberty $::env(ABUT_CELLS)
read_liberty $::env(ABUT_LIB)
set cells [get_lib_cells -quiet */$block]
if {[llength $cells] != 1} {
    fail "cannot run: [llength $cells] Liberty cells named $block"
}
set library [lindex [split [get_full_name [lindex $cells 0]] /] 0]
foreach {output input} $pairs {
    foreach {pin direction} [list $output output $input input] {
        set found [get_lib_pins -quiet $library/$block/$pin]
        if {![llength $found] || [get_property [lindex $found 0] direction] ne $direction} {
            fail "the Liberty view has no $direction $pin"
        }
    }
}

# harness
# Bus bits are connected in the order of their indexes on both sides, and each net is checked
# below to join the bits of one name.
proc connections {pins} {
    set buses {}
    foreach pin $pins {
        if {[regexp {^(.*)\[(\d+)\]$} $pin -> bus bit]} {
            dict lappend buses $bus $bit
        } else {
            dict set buses $pin {}
        }
    }
    set text {}
    dict for {bus bits} $buses {
        if {[llength $bits]} {
            set nets [lmap bit [lsort -integer -decreasing $bits] { net_of "$bus\[$bit\]" }]
            lappend text ".$bus\(\{[join $nets {, }]\}\)"
        } else {
            lappend text ".$bus\([net_of $bus]\)"
        }
    }
    return $text
}

proc net_of {pin} {
    return "abut_[string map {[ _ ] {}} [regsub {^sync_(in|out)_} $pin {}]]"
}

set outputs [lmap {output input} $pairs { set output }]
set inputs [lmap {output input} $pairs { set input }]
set nets [lmap pin $outputs { net_of $pin }]
set harness [file rootname $::env(ABUT_TABLE)].v
set out [open $harness w]
puts $out "module abutted_pair (clock_west, clock_east);"
puts $out "  input clock_west, clock_east;"
puts $out "  wire [join $nets {, }];"
puts $out "  $block u_west (.$clock_port\(clock_west\), [join [connections $outputs] {, }]);"
puts $out "  $block u_east (.$clock_port\(clock_east\), [join [connections $inputs] {, }]);"
puts $out "endmodule"
close $out
read_verilog $harness
link_design abutted_pair

foreach {output input} $pairs {
    set joined [lsort [lmap pin [get_pins -of_objects [get_nets [net_of $output]]] { get_full_name $pin }]]
    if {$joined ne [lsort [list u_west/$output u_east/$input]]} {
        fail "cannot run: net [net_of $output] joins $joined"
    }
}

# wire between the pins
# A gap is timed as a wire of the pins' own width on their layer, from the technology LEF's
# sheet resistance and capacitance. Pins that touch need no parasitics.
set wired [dict filter $wires script {output wire} { expr {[dict get $wire gap] > 0} }]
if {[dict size $wired]} {
    set spef [file rootname $::env(ABUT_TABLE)].spef
    set out [open $spef w]
    puts $out "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"abutted_pair\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $out "*DESIGN_FLOW \"NAME_SCOPE LOCAL\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    puts $out "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    dict for {output wire} $wired {
        set layer [dict get $wire layer]
        if {![dict exists $layers $layer resistance] || ![dict exists $layers $layer area]} {
            fail "cannot run: the technology LEF gives no resistance or capacitance for $layer"
        }
        set length [dict get $wire gap]
        set width [dict get $wire width]
        set edge [expr {[dict exists $layers $layer edge] ? [dict get $layers $layer edge] : 0.0}]
        set resistance [expr {[dict get $layers $layer resistance] * $length / $width}]
        set capacitance [expr {$length * ([dict get $layers $layer area] * $width + 2 * $edge)}]
        set from "u_west:$output"
        set to "u_east:[dict get $wire input]"
        puts $out [format "*D_NET %s %.6g\n*CONN\n*I %s O\n*I %s I" [net_of $output] $capacitance $from $to]
        puts $out [format "*CAP\n1 %s %.6g\n2 %s %.6g" $from [expr {$capacitance / 2}] $to [expr {$capacitance / 2}]]
        puts $out [format "*RES\n1 %s %s %.6g\n*END\n" $from $to $resistance]
    }
    close $out
    read_spef $spef
}

# clocks
# The chip's tree balances the instances at their registers: it brings each clock pin the
# target less the insertion delay that the instance's view states, as the mean of its earliest
# and latest register. Between neighbours it may leave the skew allowance either way, so the
# eastern clock arrives up to that much early (setup) or late (hold). The clock driver,
# uncertainty and derates are those the instance was closed with.
create_clock -name clk_west -period $::env(ABUT_PERIOD) [get_ports clock_west]
create_clock -name clk_east -period $::env(ABUT_PERIOD) [get_ports clock_east]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $::env(ABUT_CLOCK_DRIVER) -pin X [get_ports {clock_west clock_east}]

with_output_to_variable latency {report_clock_latency -include_internal_latency -digits 4}
set clock ""
set edge ""
foreach line [split $latency "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        set edge ""
    } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
    } elseif {$edge eq "rise" && [regexp {^\s*(\S+)\s+(\S+)\s+internal clock latency} $line -> early late]} {
        set insertion($clock) [expr {($early + $late) / 2}]
    }
}
foreach side {west east} {
    if {![info exists insertion(clk_$side)]} {
        fail "cannot run: the view states no insertion delay at $clock_port"
    }
    set pin_latency($side) [expr {$::env(ABUT_TARGET) - $insertion(clk_$side)}]
}
set_clock_latency -source $pin_latency(west) [get_clocks clk_west]
set_clock_latency -source -early [expr {$pin_latency(east) - $skew}] [get_clocks clk_east]
set_clock_latency -source -late [expr {$pin_latency(east) + $skew}] [get_clocks clk_east]
set_clock_uncertainty -setup $::env(ABUT_SETUP_UNCERTAINTY) [all_clocks]
set_clock_uncertainty -hold $::env(ABUT_HOLD_UNCERTAINTY) [all_clocks]
set_timing_derate -early -cell_delay [expr {1 - $::env(ABUT_DERATE)}]
set_timing_derate -late -cell_delay [expr {1 + $::env(ABUT_DERATE)}]
set_timing_derate -early -net_delay [expr {1 - $::env(ABUT_DERATE)}]
set_timing_derate -late -net_delay [expr {1 + $::env(ABUT_DERATE)}]
report_clock_latency -include_internal_latency -digits 3

# sync paths
set endpoints [get_pins [lmap pin $inputs { string cat u_east/ $pin }]]
report_checks -path_delay max -to $endpoints -format full_clock_expanded -digits 3
report_checks -path_delay min -to $endpoints -format full_clock_expanded -digits 3

set failures {}
set result {}
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -to $endpoints -group_path_count [llength $inputs] -endpoint_path_count 1]
    set timed [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]
    if {[llength $timed] < [llength $inputs]} {
        lappend failures "[llength $timed] of [llength $inputs] eastern sync inputs have a $check check"
    }
    set worst ""
    foreach end $ends {
        if {[string match u_west/* [get_full_name [get_property $end startpoint]]]
            && ($worst eq "" || [get_property $end slack] < [get_property $worst slack])} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        lappend failures "no $check path from the western instance"
        continue
    }
    set slack [get_property $worst slack]
    if {$slack < 0} {
        lappend failures "$check slack negative"
    }
    set slacks($check) $slack
    lappend result [format "%s %.3f ns (%s to %s)" $check $slack \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Skew moves setup and hold slack one for one, so the pair holds up to the allowance plus
# the smaller slack.
set summary [format "%s %s: %d sync bits, longest wire %.2f um, insertion %.3f ns, skew allowance %.3f ns, %s" \
    $block $corner [llength $inputs] $longest $insertion(clk_west) $skew [join $result {, }]]
if {[info exists slacks(setup)] && [info exists slacks(hold)]} {
    set margin [expr {min($slacks(setup), $slacks(hold))}]
    append summary [format ", margin %.3f ns, skew limit %.3f ns" $margin [expr {$skew + $margin}]]
}
set out [open $::env(ABUT_TABLE) w]
puts $out $summary
close $out
if {[llength $failures]} {
    puts "ABUTMENT FAIL $summary: [join $failures {, }]"
    exit 1
}
puts "ABUTMENT PASS $summary"
