# Shared by every stage: settings, views, and the database handed from stage to stage

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level/settings.tcl

# The constraints take their mode from here.
set ::env(SIGNOFF_MODE) $mode

proc read_views {} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# Steps of the layout tool's own go in its hooks, by event.
proc hook {event} {
    if {[info exists ::env(HOOKS)] && [file exists $::env(HOOKS)/$event.tcl]} {
        uplevel #0 [list source $::env(HOOKS)/$event.tcl]
    }
}

# Stages behind the clock tree set ::clock_tree_built first, so that port budgets count from
# the mean arrival at the registers.
proc read_constraints {} {
    read_sdc $::env(SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    hook constraints
}

proc read_stage {name} {
    read_views
    read_db $::build_dir/$name.odb
    read_constraints
}

proc write_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# Parasitics: -placement, -global_routing, or none where the stage has extracted its own.
proc report_stage {name {parasitics -placement}} {
    set report $::build_dir/$name.rpt
    if {$parasitics ne "none"} {
        estimate_parasitics $parasitics
    }
    report_design_area > $report
    report_worst_slack -max -digits 3 >> $report
    report_tns -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    set out [open $report a]
    foreach corner {slow fast} {
        puts $out [format "corner %s: setup %.3f, hold %.3f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    close $out
    report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} >> $report
    report_checks -path_delay min -format full_clock_expanded >> $report
}

# A stage fails on a gap in the constraints or a cell without supply.
proc check_stage {name} {
    set report $::build_dir/$name.checks.rpt
    check_setup -verbose > $report
    if {[file size $report] > 0} {
        error "$name: the constraints leave gaps, see $report"
    }
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]
            }
        }
    }
    if {[llength $open]} {
        error "$name: [llength $open] cells without supply, such as [lindex $open 0]"
    }
}
