# Antenna repair on the global routes

source flow/common.tcl

set ::clock_tree_built 1
read_stage groute

# Clock nets route on the signal layers unless the settings give them their own (clock_layers).
if {![info exists clock_layers]} {
    set clock_layers $signal_layers
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $build_dir/antenna.antennas.rpt
check_placement
estimate_parasitics -global_routing

check_stage antenna
write_stage antenna
report_stage antenna none
