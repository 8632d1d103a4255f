# Timing figures at every port of a block, from its Liberty view or from its routed netlist

# PORT_SOURCE is "view", with the block's Liberty in PORT_LIBS, or "layout", with the routed
# level as flat_design.tcl reads it. Both are timed under the same conditions and write the same
# table, one figure a line, to PORT_TABLE. With PORT_SOURCE "constraints", the view is read as
# for "view", and the level's constraints (PORT_SDC) in mode PORT_MODE give the table instead:
# the inputs that they hold by case analysis, and those whose hold they do not check.
set block $::env(PORT_BLOCK)
set source $::env(PORT_SOURCE)
set clock_ports $::env(PORT_CLOCKS)
set period 10.0
set slew $::env(PORT_SLEW)
set load $::env(PORT_LOAD)
set derate $::env(PORT_DERATE)

proc fail {message} {
    puts "PORT TIMING FAIL $::block $::source: cannot run: $message"
    exit 1
}

# The view is instantiated once in a harness with the same ports, so that both sources are
# timed from ports that meet the block's pins directly.
if {$source in {view constraints}} {
    foreach lib $::env(PORT_LIBS) {
        if {![file readable $lib]} {
            fail "missing $lib"
        }
        read_liberty $lib
    }
    set cells [get_lib_cells -quiet */$block]
    if {[llength $cells] != 1} {
        fail "[llength $cells] Liberty cells named $block"
    }
    set library [lindex [split [get_full_name [lindex $cells 0]] /] 0]
    set declarations {}
    set names {}
    set ports [[lindex $cells 0] liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus_bit] || [$port is_pwr_gnd]} {
            continue
        }
        set name [$port name]
        set range ""
        if {[$port is_bus]} {
            set bits [lmap bit [get_lib_pins $library/$block/$name\[*\]] {
                regsub {.*\[(\d+)\]$} [get_name $bit] {\1}
            }]
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        lappend declarations "  [get_property [get_lib_pins $library/$block/$name] direction] $range$name;"
        lappend names $name
    }
    $ports finish
    set harness [file rootname $::env(PORT_TABLE)]_harness.v
    set out [open $harness w]
    puts $out "module ${block}_harness ([join $names {, }]);"
    puts $out [join $declarations "\n"]
    puts $out "  $block u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $harness
    link_design ${block}_harness
} elseif {[catch {source scripts/flat_design.tcl} message]} {
    fail $message
} elseif {[llength $flat_unannotated]} {
    fail "[llength $flat_unannotated] drivers without parasitics, such as [lindex $flat_unannotated 0]"
}

# case analysis and hold exceptions of the constraints
# Only exceptions from ports alone are taken. OpenSTA keeps no list of them, so they are read
# back from the constraints as it writes them.
if {$source eq "constraints"} {
    if {![file readable $::env(PORT_SDC)]} {
        fail "missing $::env(PORT_SDC)"
    }
    set ::env(SIGNOFF_MODE) $::env(PORT_MODE)
    if {[catch {read_sdc $::env(PORT_SDC)} message]} {
        fail $message
    }
    set written [file rootname $::env(PORT_TABLE)].sdc
    write_sdc -no_timestamp $written
    set file [open $written]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set out [open $::env(PORT_TABLE) w]
    foreach port [lsort [lmap port [all_inputs] {get_name $port}]] {
        set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
        if {$value in {0 1}} {
            puts $out [format "%s\tcase\t%s" $port $value]
        }
    }
    foreach line [split $text "\n"] {
        if {[regexp {^set_false_path -hold\s+-from\s+(.*)$} $line -> from] && ![regexp -- {-to|-through} $from]} {
            foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] {
                puts $out [format "%s\thold\tfalse" $port]
            }
        }
    }
    close $out
    puts "port constraints $block $::env(PORT_MODE): $::env(PORT_TABLE)"
    exit
}

# port conditions
# Every clock has the same period and edges, and every data port a delay of zero to each of
# them, so that each setup figure is the period less the slack and each hold figure the
# negated slack, whichever clock the port belongs to.
foreach clock_port $clock_ports {
    create_clock -name $clock_port -period $period [get_ports $clock_port]
}
set_propagated_clock [all_clocks]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
set data_inputs [get_ports [lmap port [all_inputs] {
    if {[get_name $port] in $clock_ports} continue
    get_name $port
}]]
foreach clock_port $clock_ports {
    set_input_delay 0 -clock $clock_port -add_delay $data_inputs
    set_output_delay 0 -clock $clock_port -add_delay [all_outputs]
}
set_timing_derate -early -cell_delay [expr {1 - $derate}]
set_timing_derate -late -cell_delay [expr {1 + $derate}]
set_timing_derate -early -net_delay [expr {1 - $derate}]
set_timing_derate -late -net_delay [expr {1 + $derate}]

# The views are written in one mode of the constraints (PORT_CONSTRAINTS, from a run with
# PORT_SOURCE "constraints"), so its case analysis and hold exceptions hold here too.
if {[info exists ::env(PORT_CONSTRAINTS)]} {
    if {[catch {open $::env(PORT_CONSTRAINTS)} file]} {
        fail $file
    }
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] port kind value
        switch $kind {
            case {set_case_analysis $value [get_ports $port]}
            hold {set_false_path -hold -from [get_ports $port]}
            default {fail "unread line in $::env(PORT_CONSTRAINTS): $line"}
        }
    }
    close $file
}

proc slack {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set worst ""
    foreach end $ends {
        set value [get_property $end slack]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

proc figure {out port kind value} {
    puts $out [format "%s\t%s\t%s" $port $kind [expr {$value eq "" ? "none" : [format %.5f $value]}]]
}

set out [open $::env(PORT_TABLE) w]
foreach port [lsort [lmap port [get_ports *] {get_name $port}]] {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
        with_output_to_variable report [list report_net -digits 6 $port]
        regexp {Total capacitance: *([-0-9.e]+)-([-0-9.e]+)} $report -> low high
        figure $out $port capacitance [expr {[info exists high] ? $high : ""}]
        unset -nocomplain low high
        if {$port in $clock_ports} {
            continue
        }
        foreach edge {rise fall} {
            set setup [slack max -${edge}_from $object]
            set hold [slack min -${edge}_from $object]
            figure $out $port setup_$edge [expr {$setup eq "" ? "" : $period - $setup}]
            figure $out $port hold_$edge [expr {$hold eq "" ? "" : -$hold}]
        }
    } else {
        foreach edge {rise fall} {
            set late [slack max -${edge}_to $object]
            set early [slack min -${edge}_to $object]
            figure $out $port output_late_$edge [expr {$late eq "" ? "" : $period - $late}]
            figure $out $port output_early_$edge $early
        }
    }
}
close $out
puts "port timing $block $source: [llength [get_ports *]] ports in $::env(PORT_TABLE)"
