# Placement regions in the control band, set once the scan flops have replaced the plain ones

set block [ord::get_db_block]
set band_bottom [expr {[lindex [block_box [lindex $south_row 1]] 3] + $halo_other}]
set band_top [expr {[lindex [block_box [lindex $north_east_row 0]] 1] - $halo_pin_side}]
set centre [um [expr {[[$block getDieArea] xMax] / 2}]]

# Each region spans the band's height and is as wide as its registers need at its density,
# centred at its offset from the die's centre. Only registers keep their module's name in the
# netlist, so they alone are members, and their logic follows them.
foreach {name patterns offset density} $control_regions {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                set master [$inst getMaster]
                set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
                break
            }
        }
    }
    if {![llength $members]} {
        error "region $name: no register matches $patterns"
    }
    set half_width [expr {$area / $density / ($band_top - $band_bottom) / 2}]
    set middle [expr {$centre + $offset}]

    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu [expr {$middle - $half_width}]] [dbu $band_bottom] \
        [dbu [expr {$middle + $half_width}]] [dbu $band_top]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "regions: %s, %d registers from %.1f to %.1f um" $name [llength $members] \
        [expr {$middle - $half_width}] [expr {$middle + $half_width}]]
}
