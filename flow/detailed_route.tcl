# Detailed route on the signal layers

source flow/common.tcl

set ::clock_tree_built 1
read_stage antenna

# Clock nets route on the signal layers unless the settings give them their own (clock_layers).
if {![info exists clock_layers]} {
    set clock_layers $signal_layers
}
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/route.drc.rpt

# Port budgets count from the mean clock arrival on the routed wires, ahead of the repair on
# them.
extract_parasitics -ext_model_file $::env(RCX_FLOW_RULES)
write_spef $build_dir/route.spef
read_corner_parasitics $build_dir/route.spef
read_constraints
hook routed

check_antennas -report_file $build_dir/route.antennas.rpt
check_placement

# Extraction drops the router's patches from the database, so the stage is written first.
write_stage route
extract_parasitics -ext_model_file $::env(RCX_FLOW_RULES)
write_spef $build_dir/route.spef
read_corner_parasitics $build_dir/route.spef
read_constraints
check_stage route
report_stage route none
