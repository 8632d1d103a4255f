# Filler cells in the gaps of the rows

source flow/common.tcl

set ::clock_tree_built 1
read_stage route

filler_placement $fill_cells
global_connect
check_placement

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage fill
