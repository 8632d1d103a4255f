# arauca_wfg power grid
#
# Metal1 and Metal5 both run east-west on this kit, so vertical Metal4 straps join the rails
# to the Metal5 straps, as in the tiles. The vertical TopMetal1 straps join every Metal5
# strap: those over the rows, those over the SRAMs and the tiles' supply pins.

source flow/common.tcl
source flow/arauca_wfg/macros.tcl

read_stage scan

# placement regions, once the scan flops stand
source flow/arauca_wfg/regions.tcl

# supply connections of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rows and die
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer Metal4 -width $strap4_width -pitch $strap4_pitch \
    -offset [expr {$strap4_offset - $strap4_width / 2}] \
    -spacing [expr {$strap4_pitch / 2 - $strap4_width}]
add_pdn_stripe -grid top -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
    -offset [expr {$strap5_offset - $strap5_width / 2}] \
    -spacing [expr {$strap5_pitch / 2 - $strap5_width}]
add_pdn_stripe -grid top -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_offset - $top_strap_width / 2}] \
    -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4, so horizontal Metal5 straps cross them all. The
# offset puts a VDD strap over both the periphery's VDD! and the array's VDDARRAY! in the
# lowest SRAM. The row straps keep the side halo off each SRAM all round, since the rows
# under the pin-side halo are cut already.
set srams [lmap name [concat $south_row $north_west_row $north_east_row] { [macro_inst $name] getName }]
define_pdn_grid -name sram -macro -voltage_domains CORE -halo $halo_other \
    -instances [lmap name $srams { string cat ^ [string map {. \\.} $name] $ }]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_offset - $sram_strap_width / 2}] \
    -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# tiles
# The tiles leave Metal5 open between their supply straps for the top's wires, so the row
# straps must not cross them: a Metal5 obstruction over each tile stands while the grid is
# built.
define_pdn_grid -name tile -macro -voltage_domains CORE \
    -instances [lmap name $tiles { string cat ^ $name $ }]
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set obstructions {}
foreach name $tiles {
    set box [[macro_inst $name] getBBox]
    lappend obstructions [odb::dbObstruction_create [ord::get_db_block] $metal5 \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_stage grid
