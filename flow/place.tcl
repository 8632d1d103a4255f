# Global placement, timed and with room for wires

source flow/common.tcl

read_stage grid

set_routing_layers -signal [join $signal_layers -]

# Where the settings ask for it, the placer judges congestion by the global router's own
# layer adjustments, and swells cells where those leave too few tracks.
if {[info exists place_by_route_adjustments] && $place_by_route_adjustments} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
# spare cells, fixed on their grid before the logic is placed
if {[info exists spare_mix]} {
    source flow/spares.tcl
}

global_placement -timing_driven -routability_driven -density $place_density

write_stage place
report_stage place
