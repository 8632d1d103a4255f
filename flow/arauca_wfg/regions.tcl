# Placement regions, set once the scan flops have replaced the plain ones

# sync bus registers
# The pass-through registers stand at the die's centre, in the control band, so that the bus's
# input and output budgets each see half the die's width of wire. Left to the placer, both
# ranks went to the west edge, and the east outputs missed their budget by 0.55 ns.
set block [ord::get_db_block]
set members {}
set area 0.0
foreach inst [$block getInsts] {
    foreach pattern $centre_registers {
        if {[string match $pattern [$inst getName]]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
set band_bottom [expr {[lindex [block_box [lindex $south_row 1]] 3] + $halo_other}]
set band_top [expr {[lindex [block_box [lindex $north_east_row 0]] 1] - $halo_pin_side}]
set half_width [expr {$area / $centre_density / ($band_top - $band_bottom) / 2}]
set centre [um [expr {[[$block getDieArea] xMax] / 2}]]

set region [odb::dbRegion_create $block sync_centre]
odb::dbBox_create $region [dbu [expr {$centre - $half_width}]] [dbu $band_bottom] \
    [dbu [expr {$centre + $half_width}]] [dbu $band_top]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region sync_centre]
foreach inst $members {
    $group addInst $inst
}
puts [format "regions: %d sync bus registers within %.1f um of the centre" [llength $members] $half_width]
