# Hand-off constraints of one mode: written from the routed level, then read back by the chip's timer

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set sdc $::env(HANDOFF_SDC)

proc fail {message} {
    puts "HANDOFF SDC FAIL $::level $::mode: $message"
    exit 1
}

proc require {files} {
    foreach file $files {
        if {![file readable $file]} {
            fail "cannot run: missing $file"
        }
    }
}

# views of every corner
define_corners {*}$corners
foreach corner $corners {
    require $::env(HANDOFF_LIBS_$corner)
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# read back
# The written SDC is read against the hand-off netlist and parasitics alone, as the chip's timer
# reads it. The log's lines between the markers must hold no warning.
if {$::env(HANDOFF_STEP) eq "read"} {
    require [concat $::env(HANDOFF_NETLIST) $sdc]
    puts "HANDOFF READ START"
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $level
    foreach corner $corners {
        require $::env(HANDOFF_SPEF_$corner)
        read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
    }
    read_sdc $sdc
    report_parasitic_annotation -report_unannotated
    check_setup -verbose
    puts "HANDOFF READ END"

    foreach corner $corners {
        set setup [sta::time_sta_ui [sta::worst_slack_scene [get_scenes $corner] max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene [get_scenes $corner] min]]
        puts [format "%s %s %s: setup %.3f ns, hold %.3f ns" $level $mode $corner $setup $hold]
    }
    exit
}

# The routed level is read as the sign-off command reads it, with its macros and blocks by their
# abstracts and Liberty, so that each port budget gets its reference pin from the same registers.
require [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_DEF) $::env(HANDOFF_CONSTRAINTS)]
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
foreach corner $corners {
    require $::env(HANDOFF_SPEF_$corner)
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

set body [file rootname $sdc].body
write_sdc -no_timestamp -digits 4 $body

# header
# Each port budget counts from its clock's reference pin, the register that lies nearest the
# mean arrival at every corner. The header gives both as numbers, for a timer that takes no
# reference pin.
set references {}
set source [open $body]
set lines [split [read $source] "\n"]
close $source
foreach line $lines {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin
    }
}

set target [open $sdc w]
puts $target "# $level constraints in mode $mode, written from [file tail $::env(HANDOFF_CONSTRAINTS)] on the routed level"
puts $target "# The reasons for its exceptions stand in that file."
puts $target "#"
puts $target "# Port budgets count from each clock's reference pin, the register nearest the mean arrival"
puts $target "# at every corner. Arrivals in ns: clock, corner, mean of the registers, the reference pin."
dict for {clock pin} $references {
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            fail "no rising arrival of $clock at $pin in $corner"
        }
        puts $target [format "#   %-9s %-5s %7.4f %7.4f  %s" $clock $corner $mean [expr {($early + $late) / 2}] $pin]
    }
}
foreach line $lines {
    if {![string match "#*" $line] && $line ne ""} {
        puts $target $line
    }
}
close $target
file delete $body
puts "HANDOFF SDC wrote $sdc"
