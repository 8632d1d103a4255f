# Global route of the repaired placement, to judge the floorplan's channels before the clock
# tree

source flow/common.tcl

read_stage resize

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt \
    -guide_file $build_dir/congestion.guide -verbose
