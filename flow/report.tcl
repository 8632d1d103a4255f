# Timing of a stage in one mode (REPORT_MODE): ideal clocks and placement parasitics ahead of
# the clock tree, the tree's clocks behind it, and extracted parasitics once routed

source flow/common.tcl

set stage $::env(STAGE)
set mode $::env(REPORT_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {$stage ni {floorplan scan grid place stitch resize}}]
read_stage $stage
if {[info exists ::env(REPORT_SPEF)]} {
    # The final reports read the sign-off command's own extraction of the corner, since the
    # layout tool's extraction put up to 9% more capacitance on long nets. Port budgets are
    # measured again on the extracted wires, and the timing is plain, as sign-off's is.
    read_spef -corner $::corners $::env(REPORT_SPEF)
    read_constraints
    hook views
} elseif {[file exists $build_dir/$stage.slow.spef]} {
    # The final stage has parasitics for each corner. Its port budgets are measured again on
    # the extracted wires, and it is timed plainly, as sign-off times it (see final.tcl).
    foreach corner $::corners {
        read_spef -corner $corner $build_dir/$stage.$corner.spef
    }
    read_constraints
    hook views
} elseif {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
} else {
    estimate_parasitics -placement
}
check_stage $stage.$mode

set report $build_dir/$stage.$mode.rpt
if {[info exists ::env(REPORT_CORNER)]} {
    set report $build_dir/$stage.$mode.$::env(REPORT_CORNER).rpt
}
set cells 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr cells
    }
    if {[string match *sdf* [$master getName]]} {
        incr flops
    }
}
set out [open $report w]
puts $out "mode $mode, stage $stage"
puts $out "cells $cells"
puts $out "scan flops $flops"
puts $out "setup wns [format %.3f [sta::worst_slack -max]]"
puts $out "setup tns [format %.3f [sta::total_negative_slack -max]]"
puts $out "hold wns [format %.3f [sta::worst_slack -min]]"
foreach corner $::corners {
    puts $out [format "corner %s: setup %.3f, hold %.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# worst slack by group, setup at slow and hold at fast, or both at the one corner loaded
# Each endpoint counts with its worst path in each path group. Recovery and removal go under
# their clock's resets, paths bounded by set_max_delay under bounds, and paths that start at an
# input or end at an output under that clock's inputs or outputs.
set sides {max slow min fast}
if {[llength $::corners] == 1} {
    set sides [list max $::corners min $::corners]
}
set worst {}
foreach {side corner} $sides {
    foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1] {
        set role [$end check_role]
        set clock [get_property $end endpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} {
            set clock unclocked
        } else {
            set clock [get_name $clock]
        }
        if {$role in {recovery removal}} {
            set group "$clock resets"
        } elseif {[$end path_group] eq "path delay"} {
            set group bounds
        } elseif {$role in {"output setup" "output hold"}} {
            set group "$clock outputs"
        } elseif {[[get_property $end startpoint] is_top_level_port]} {
            set group "$clock inputs"
        } else {
            set group $clock
        }
        set slack [get_property $end slack]
        if {![dict exists $worst $group $side] || $slack < [dict get $worst $group $side]} {
            dict set worst $group $side $slack
        }
    }
}
puts $out ""
puts $out [format "%-20s %10s %10s" group "setup [lindex $sides 1]" "hold [lindex $sides 3]"]
foreach group [lsort [dict keys $worst]] {
    set row [list $group]
    foreach side {max min} {
        if {[dict exists $worst $group $side]} {
            lappend row [format %.3f [dict get $worst $group $side]]
        } else {
            lappend row -
        }
    }
    puts $out [format "%-20s %10s %10s" {*}$row]
}
puts $out ""
close $out
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -format full_clock_expanded >> $report
