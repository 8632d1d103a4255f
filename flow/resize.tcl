# Port buffers, design rules and setup repair on the stitched placement, then legal rows

source flow/common.tcl

read_stage stitch
estimate_parasitics -placement

# Both flags, so that every port gets its buffer. Without them the ports whose outside the
# constraints describe are left out, and a tile input then reached its flop directly wherever
# hold repair had put no buffer on it.
buffer_ports -inputs -outputs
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
