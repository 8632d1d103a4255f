# Timing of a stage in one mode (REPORT_MODE): ideal clocks and placement parasitics ahead of
# the clock tree, the tree's clocks behind it, and extracted parasitics once routed

source flow/common.tcl

set stage $::env(STAGE)
set mode $::env(REPORT_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {$stage ni {floorplan scan grid place stitch resize}}]
read_stage $stage
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
} else {
    estimate_parasitics -placement
}
check_stage $stage.$mode

set report $build_dir/$stage.$mode.rpt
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
foreach corner {slow fast} {
    puts $out [format "corner %s: setup %.3f, hold %.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $out
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -format full_clock_expanded >> $report
