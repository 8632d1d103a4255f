# wfg_tile power grid
#
# Metal1 and Metal5 both run east-west on this kit, so vertical Metal4 straps join the
# rails to the Metal5 straps. Those are the tile's supply pins, which the top's TopMetal1
# straps cross.

source flow/common.tcl

read_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5

add_pdn_stripe -grid tile -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $strap4_width -pitch $strap4_pitch \
    -offset $strap4_offset -spacing [expr {$strap4_pitch / 2 - $strap4_width}]
add_pdn_stripe -grid tile -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
    -offset $strap5_offset -spacing [expr {$strap5_pitch / 2 - $strap5_width}]
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}

pdngen

write_stage grid
