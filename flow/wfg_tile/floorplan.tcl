# wfg_tile floorplan: outline from the synthesized area, rows, tracks and pins by side

source flow/common.tcl

read_views
read_verilog $build_dir/synth.v
link_design $top
read_constraints

# cell area, with each flop at the size of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_swap [$master getName]]} {
        set twin [$db findMaster [dict get $scan_swap [$master getName]]]
        set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
    }
}
# The spare cells take their own area, which no repair grows.
set spare_area 0.0
foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    set spare_area [expr {$spare_area + $count * [$master getWidth] * [$master getHeight] / 1e6}]
}
foreach name {sg13g2_tielo sg13g2_tiehi} {
    set master [$db findMaster $name]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set spare_area [expr {$spare_area * [lindex $spare_grid 0] * [lindex $spare_grid 1]}]
set core_area [expr {(($cell_area + $scan_growth) * (1 + $repair_growth) + $spare_area) / $utilization}]

# outline on the site and row grid
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / 1e3}]
set row_height [expr {[$site getHeight] / 1e3}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2, scan %.0f um2, spares %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $scan_growth $spare_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' pin grid
lassign $track_pitch pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pins
# Pins keep off the columns of the Metal4 straps, whose offset gives their centre.
proc strap_clear {x} {
    set core_x [lindex $::core_margin 0]
    set half [expr {$::strap4_pitch / 2}]
    set gap [expr {$::strap4_width / 2 + 2 * [lindex $::track_pitch 0]}]
    set from_strap [expr {fmod($x - $core_x - $::strap4_offset + 1000 * $half, $half)}]
    expr {$from_strap > $gap && $from_strap < $half - $gap}
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$::block getBTerms] {
            if {[string match "$pattern" [$bterm getName]] || [string match "$pattern\\\[*" [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

proc spread_pins {names edge x_from x_to} {
    set pitch [lindex $::track_pitch 0]
    set tracks {}
    for {set x [expr {$pitch * ceil($x_from / $pitch)}]} {$x <= $x_to} {set x [expr {$x + $pitch}]} {
        if {[strap_clear $x]} {
            lappend tracks $x
        }
    }
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "$count pins do not fit between $x_from and $x_to um"
    }
    set reach [expr {[lindex $::pin_size 1] / 2}]
    set y [expr {$edge eq "north" ? $::die_height - $reach : $reach}]
    set step [expr {double([llength $tracks]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set x [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
        place_pin -pin_name [lindex $names $i] -layer $::pin_layer -location [list $x $y] \
            -pin_size $::pin_size -force_to_die_boundary
    }
}

set centre [expr {$die_width / 2}]
set clock_x [expr {[lindex $track_pitch 0] * round($centre / [lindex $track_pitch 0])}]
while {![strap_clear $clock_x]} {
    set clock_x [expr {$clock_x + [lindex $track_pitch 0]}]
}
place_pin -pin_name $clock_pin -layer $pin_layer \
    -location [list $clock_x [expr {$die_height - [lindex $pin_size 1] / 2}]] \
    -pin_size $pin_size -force_to_die_boundary

set inner [expr {$margin_x + 10.0}]
spread_pins [port_names $north_west_pins] north $inner [expr {$clock_x - 10.0}]
spread_pins [port_names $north_east_pins] north [expr {$clock_x + 10.0}] [expr {$die_width - $inner}]
spread_pins [port_names $south_pins] south $inner [expr {$die_width - $inner}]

write_stage floorplan
