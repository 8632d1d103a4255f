# Port buffers, design rules and setup repair on the stitched placement, then legal rows

source flow/common.tcl

read_stage stitch
estimate_parasitics -placement

buffer_ports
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
