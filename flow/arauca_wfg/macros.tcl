# Queries and placement of the top's macros, by wrapper or tile instance name

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc rows_up {length} {
    expr {$::row_height * ceil($length / $::row_height - 1e-6)}
}

proc rows_down {y} {
    set margin [lindex $::core_margin 1]
    expr {$margin + $::row_height * floor(($y - $margin) / $::row_height + 1e-6)}
}

proc gcells_up {length} {
    expr {$::gcell_size * ceil($length / $::gcell_size - 1e-6)}
}

proc on_gcells {x} {
    expr {$::gcell_size * round($x / $::gcell_size)}
}

proc on_sites {x} {
    set margin [lindex $::core_margin 0]
    expr {$margin + $::site_width * round(($x - $margin) / $::site_width)}
}

# The macro of a tile is the tile itself, that of an SRAM wrapper the one macro inside it.
proc macro_inst {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [$inst getName]
        if {[[$inst getMaster] isBlock] && ($inst_name eq $name || [string match "$name.*" $inst_name])} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$name holds [llength $found] macros"
    }
    return $found
}

proc row_height {names} {
    set height 0.0
    foreach name $names {
        set height [expr {max($height, [um [[[macro_inst $name] getMaster] getHeight]])}]
    }
    return $height
}

# Edge of the master on which its signal pins lie, in R0
proc pin_edge {master} {
    set edges {}
    set width [$master getWidth]
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$mterm getBBox]
        set distances [list south [$box yMin] north [expr {$height - [$box yMax]}] \
            west [$box xMin] east [expr {$width - [$box xMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        dict incr edges $nearest
    }
    if {[dict size $edges] != 1} {
        return mixed
    }
    dict keys $edges
}

# SRAMs turn their pins to the south, the tiles stand as drawn.
proc place_block {name x y} {
    set inst [macro_inst $name]
    set orientation $::macro_orientation
    if {$name ni $::tiles} {
        set edge [pin_edge [$inst getMaster]]
        set orientation [dict get {south R0 north MX} $edge]
        odb::dbBox_create $inst [dbu $::halo_other] [dbu $::halo_pin_side] [dbu $::halo_other] [dbu $::halo_other]
    }
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

proc block_box {name} {
    set box [[macro_inst $name] getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# A halo ends at the core's edge.
proc halo_box {name} {
    lassign [block_box $name] left bottom right top
    set core [[ord::get_db_block] getCoreArea]
    list [expr {max($left - $::halo_other, [um [$core xMin]])}] [expr {max($bottom - $::halo_pin_side, [um [$core yMin]])}] \
        [expr {min($right + $::halo_other, [um [$core xMax]])}] [expr {min($top + $::halo_other, [um [$core yMax]])}]
}

# Rows under a box go, but for the whole sites left and right of it.
proc cut_rows_under {box} {
    set block [ord::get_db_block]
    lassign [lmap value $box { dbu $value }] left bottom right top
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $bottom || [$bounds yMin] >= $top || [$bounds xMax] <= $left || [$bounds xMin] >= $right} {
            continue
        }
        lassign [$row getOrigin] x y
        set step [$row getSpacing]
        set end [$bounds xMax]
        set west_sites [expr {max(0, ($left - $x) / $step)}]
        set east_start [expr {$x + $step * int(ceil(double($right - $x) / $step))}]
        set east_sites [expr {max(0, ($end - $east_start) / $step)}]
        set name [$row getName]
        set site [$row getSite]
        set orientation [$row getOrient]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orientation HORIZONTAL $west_sites $step
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orientation HORIZONTAL $east_sites $step
        }
    }
}

proc drop_narrow_rows {width} {
    foreach row [[ord::get_db_block] getRows] {
        if {[um [[$row getBBox] getDX]] < $width} {
            odb::dbRow_destroy $row
        }
    }
}

proc grown_box {name margin} {
    lassign [block_box $name] left bottom right top
    list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]
}
