# Pins of the top by edge, sourced by the floorplan once the macros stand

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]] || [string match "$pattern\\\[*" [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Tracks between two points, taken evenly for the given number of pins
proc spread_tracks {count from to pitch} {
    set tracks {}
    for {set t [expr {$pitch * ceil($from / $pitch)}]} {$t <= $to} {set t [expr {$t + $pitch}]} {
        lappend tracks $t
    }
    if {$count > [llength $tracks]} {
        error "$count pins do not fit between $from and $to um"
    }
    set step [expr {double([llength $tracks]) / $count}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        lappend positions [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
    }
    return $positions
}

proc edge_pin {name x y} {
    place_pin -pin_name $name -layer $::edge_pin_layer -location [list $x $y] \
        -pin_size $::edge_pin_size -force_to_die_boundary
}

proc side_pin {name x y} {
    place_pin -pin_name $name -layer $::side_pin_layer -location [list $x $y] \
        -pin_size $::side_pin_size -force_to_die_boundary
}

lassign $track_pitch pitch_x pitch_y
set north_pin_y [expr {$die_height - [lindex $edge_pin_size 1] / 2}]

# north, over the corridor
set clock_x [expr {$pitch_x * round($centre / $pitch_x)}]
edge_pin $clock_pin $clock_x $north_pin_y
set names [port_names $north_west_pins]
foreach name $names x [spread_tracks [llength $names] [expr {$corridor_west + 2.0}] [expr {$clock_x - 2.0}] $pitch_x] {
    edge_pin $name $x $north_pin_y
}
set names [port_names $north_east_pins]
foreach name $names x [spread_tracks [llength $names] [expr {$clock_x + 2.0}] [expr {$corridor_east - 2.0}] $pitch_x] {
    edge_pin $name $x $north_pin_y
}

# west and east, across the control band's rows
set band_bottom [expr {$south_y + $south_height + $halo_other}]
set band_top [expr {$north_y - $halo_pin_side}]
set inputs [port_names $west_pins]
set outputs [port_names $east_pins]
if {[lmap name $inputs { string map {sync_in_ sync_out_} $name }] ne $outputs} {
    error "the sync bus has other bits in and out"
}
set side_reach [expr {[lindex $side_pin_size 0] / 2}]
foreach input $inputs output $outputs y [spread_tracks [llength $inputs] $band_bottom $band_top $pitch_y] {
    side_pin $input $side_reach $y
    side_pin $output [expr {$die_width - $side_reach}] $y
}

# south, each stream right below its tile's own pins
set south_pin_y [expr {[lindex $edge_pin_size 1] / 2}]
foreach name [port_names $south_pins] {
    if {![regexp {^smp(\d+)_(.*)$} $name -> index bit]} {
        error "$name is no sample stream port"
    }
    set box [[[macro_inst [lindex $tiles $index]] findITerm smp_$bit] getBBox]
    edge_pin $name [um [expr {([$box xMin] + [$box xMax]) / 2}]] $south_pin_y
}
