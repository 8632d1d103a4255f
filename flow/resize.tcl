# Port buffers, design rules and setup repair on the stitched placement, then legal rows

source flow/common.tcl

read_stage stitch
estimate_parasitics -placement

# Both flags, so that every port gets its buffer. Without them the ports whose outside the
# constraints describe are left out, and a tile input then reached its flop directly wherever
# hold repair had put no buffer on it.
buffer_ports -inputs -outputs

# branches of their own
# Loads that the settings list (branch_loads) get a buffer of their own on the net that drives
# them, ahead of repair, so that repair does not leave them at the far end of the chains that it
# builds for the net's other loads. The buffer is kept under dont_touch, since setup repair took
# it out again and hung the loads back on the chains.
if {[info exists branch_loads]} {
    set branch 0
    foreach pattern $branch_loads {
        set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins [get_pins $pattern] \
            -load_pins_on_diff_nets -buffer_name branch_$branch -net_name branch_$branch]
        [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
        incr branch
    }
}

# planned trees
if {[info exists planned_trees]} {
    source flow/planned_trees.tcl
    estimate_parasitics -placement
}
repair_design_rules
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

foreach net {VDD VSS} {
    check_power_grid -net $net
}

check_stage resize
write_stage resize
report_stage resize
