# Global route on the signal layers, with repair on the routes' parasitics

source flow/common.tcl

set ::clock_tree_built 1
read_stage cts

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/groute.congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on the routes
# Each repair moves some cells, whose nets are routed again before the next one.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement

check_stage groute
write_stage groute
report_stage groute -global_routing
