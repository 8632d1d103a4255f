# Wire delays and endpoint slacks of one corner under one SPEF file, for parasitics_correlation.py

foreach name {LEF_FILES LIB_FILES DEF_FILE SDC_FILE SPEF_FILE NET_LIST RESULT_FILE} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}

# design
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(DEF_FILE)

# constraints
# The SDC places the port budgets at a register near the mean clock arrival, so the
# parasitics must be in before it runs. They are read again afterwards because the timer
# keeps the reduced net models that the SDC's arrival queries built.
read_spef $::env(SPEF_FILE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF_FILE)

set result [open $::env(RESULT_FILE) w]
proc emit {args} { puts $::result [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc drain {iterator} {
    set found {}
    while {[$iterator has_next]} { lappend found [$iterator next] }
    $iterator finish
    return $found
}

# drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} { emit unannotated $pin }
}

# long nets
set wanted {}
set list [open $::env(NET_LIST)]
foreach name [split [read $list] \n] {
    if {$name ne ""} { dict set wanted $name 1 }
}
close $list

foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $wanted $name]} continue
    dict unset wanted $name
    set pins [concat [drain [$net pin_iterator]] [lmap term [drain [$net term_iterator]] { $term pin }]]
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            foreach edge [drain [$vertex out_edge_iterator]] {
                if {[$edge role] ne "wire"} continue
                set delays [concat {*}[lmap arc [$edge timing_arcs] { $edge arc_delays $arc }]]
                set load [$edge to]
                set slew [expr {max([$load slew rise max], [$load slew fall max])}]
                emit wire $name [get_full_name $pin] [get_full_name [$edge to_pin]] \
                    [ns [tcl::mathfunc::max {*}$delays]] [ns $slew]
            }
        }
    }
}
foreach name [dict keys $wanted] { emit missing $name }

# endpoints
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        emit slack $side [get_full_name [$end pin]] [ns [$end slack]]
    }
}

close $result
