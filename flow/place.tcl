# Global placement, timed and with room for wires

source flow/common.tcl

read_stage grid

set_routing_layers -signal [join $signal_layers -]
global_placement -timing_driven -routability_driven -density $place_density

write_stage place
report_stage place
