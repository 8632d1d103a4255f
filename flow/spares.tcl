# Spare cells for metal-only fixes, sourced by the placement stage ahead of global placement
#
# Clusters of one mix stand on a grid over the rows, each as a fixed block of a few rows, so
# that the placer spreads the logic round them. A grid point whose cluster would cover a macro,
# a halo, a blockage or a row's end moves to the nearest free place within half a pitch, or is
# dropped. Every input is tied through the cluster's own tie cells and every output is left
# open. The gates and ties are dont_touch, and so are the tie nets. The flops are clocked by
# the main clock, so that the tree balances them with the logic and a fix that takes one in
# leaves the tree alone; they stay free of dont_touch, since the tree builder stops on a
# dont_touch sink, and no repair reaches them, since nothing reads them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu_per_um [$block getDbUnitsPerMicron]

# cluster layout
# The cells go in mix order into the rows of the cluster, each into the row that is shortest so
# far, then the two tie cells. The layout is a list of the cells, each with its kind, master,
# row and offset, and the cluster's width.
set row_list [$block getRows]
set site [[lindex $row_list 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc cluster_layout {rows} {
    set cells {}
    set fill [lrepeat $rows 0]
    set entries {}
    foreach {name count} $::spare_mix {
        set kind [regsub {^sg13g2_} [regsub {_\d+$} $name {}] {}]
        for {set n 0} {$n < $count} {incr n} {
            lappend entries $kind$n $name
        }
    }
    lappend entries tielo sg13g2_tielo tiehi sg13g2_tiehi
    foreach {kind name} $entries {
        set master [$::db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no cell $name"
        }
        set row [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
        lappend cells [list $kind $master $row [lindex $fill $row]]
        lset fill $row [expr {[lindex $fill $row] + [$master getWidth]}]
    }
    list $cells [tcl::mathfunc::max {*}$fill]
}

# free space
# A cluster needs a row under each of its rows over its whole width, and must clear every
# placed macro with its halo and every blockage, soft ones too unless its point allows them.
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
set soft_obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        lappend soft_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set row_spans {}
foreach row $row_list {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc spare_fits {x y rows width soft} {
    for {set row 0} {$row < $rows} {incr row} {
        set bottom [expr {$y + $row * $::row_height}]
        if {![dict exists $::row_spans $bottom]} {
            return 0
        }
        set covered 0
        foreach span [dict get $::row_spans $bottom] {
            lassign $span from to
            if {$from <= $x && $x + $width <= $to} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return 0
        }
    }
    set right [expr {$x + $width}]
    set top [expr {$y + $rows * $::row_height}]
    set boxes $::obstacles
    if {!$soft} {
        lappend boxes {*}$::soft_obstacles
    }
    foreach box $boxes {
        lassign $box left bottom box_right box_top
        if {$x < $box_right && $right > $left && $y < $box_top && $top > $bottom} {
            return 0
        }
    }
    return 1
}

# grid
# The grid's points lie at the centres of its pitches over the core. The settings give either
# the number of columns and rows (spare_grid) or the pitch in um (spare_pitch), which is then
# stretched to fit the core a whole number of times. Where they name a band above one instance
# and below another, or up to the core's edge where the second name is empty
# (spare_dense_band), the points in it stand at half the pitch in x.
set core [$block getCoreArea]
if {[info exists spare_grid]} {
    lassign $spare_grid columns rows
} else {
    lassign $spare_pitch pitch_x pitch_y
    set columns [expr {max(1, round([$core dx] / ($pitch_x * $dbu_per_um)))}]
    set rows [expr {max(1, round([$core dy] / ($pitch_y * $dbu_per_um)))}]
}
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $rows}]
set dense_bottom 0
set dense_top 0
if {[info exists spare_dense_band]} {
    lassign $spare_dense_band below above
    set dense_top [$core yMax]
    foreach inst [$block getInsts] {
        if {[$inst getName] eq $below || [string match "$below.*" [$inst getName]]} {
            if {[[$inst getMaster] isBlock]} {
                set dense_bottom [[$inst getBBox] yMax]
            }
        }
        if {$above ne "" && ([$inst getName] eq $above || [string match "$above.*" [$inst getName]])} {
            if {[[$inst getMaster] isBlock]} {
                set dense_top [[$inst getBBox] yMin]
            }
        }
    }
}
set x_start [$core xMin]
set y_start [$core yMin]

set points {}
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y_start + ($row + 0.5) * $pitch_y}]
    set step $pitch_x
    set count $columns
    if {$y > $dense_bottom && $y < $dense_top} {
        set step [expr {$pitch_x / 2}]
        set count [expr {2 * $columns}]
    }
    for {set column 0} {$column < $count} {incr column} {
        lappend points [list [expr {$x_start + ($column + 0.5) * $step}] $y [expr {$step / 2}] 0 $spare_cluster_rows]
    }
}

# A row of points can also run in the rows below a row of macros, which the soft blockages there
# keep for the port buffers alone (spare_below: the first and last macro, and the rows that
# its clusters take).
if {[info exists spare_below]} {
    lassign $spare_below first last below_rows
    set first [[$block findInst $first] getBBox]
    set last [[$block findInst $last] getBBox]
    set y [expr {([$core yMin] + [$first yMin]) / 2}]
    set span [expr {[$last xMax] - [$first xMin]}]
    set count [expr {max(1, round(double($span) / $pitch_x))}]
    set step [expr {$span / $count}]
    for {set column 0} {$column < $count} {incr column} {
        lappend points [list [expr {[$first xMin] + ($column + 0.5) * $step}] $y [expr {$step / 2}] 1 $below_rows]
    }
}

# Two grid points can find their places in one band of rows, when the band lies between them:
# a cluster keeps half a pitch from the others in x or in y.
proc spare_apart {x y reach_x reach_y} {
    foreach location $::placed {
        lassign $location other_x other_y
        if {abs($x - $other_x) < $reach_x && abs($y - $other_y) < $reach_y} {
            return 0
        }
    }
    return 1
}

# The search steps by five sites and one row, nearest first, and ends at half a pitch.
set core_x [$core xMin]
set core_y [$core yMin]
set x_step [expr {5 * $site_width}]
set placed {}
set layouts {}
foreach point $points {
    lassign $point centre_x centre_y reach_x soft rows
    if {![dict exists $layouts $rows]} {
        dict set layouts $rows [cluster_layout $rows]
    }
    set width [lindex [dict get $layouts $rows] 1]
    set origin_x [expr {$centre_x - $width / 2}]
    set origin_y [expr {$centre_y - $rows * $row_height / 2}]
    set base_x [expr {$core_x + $site_width * round(($origin_x - $core_x) / $site_width)}]
    set base_y [expr {$core_y + $row_height * round(($origin_y - $core_y) / $row_height)}]
    set candidates {}
    set reach_y [expr {$pitch_y / 2}]
    for {set dy 0} {$dy <= $reach_y} {incr dy $row_height} {
        for {set dx 0} {$dx <= $reach_x} {incr dx $x_step} {
            foreach sx {1 -1} {
                foreach sy {1 -1} {
                    lappend candidates [list [expr {$dx + $dy}] [expr {$base_x + $sx * $dx}] [expr {$base_y + $sy * $dy}]]
                }
            }
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        if {[spare_fits $x $y $rows $width $soft] && [spare_apart $x $y $reach_x $reach_y]} {
            lappend placed [list $x $y $rows]
            lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $rows * $row_height}]]
            break
        }
    }
}

# cells and ties
set clock_net [[$block findBTerm $spare_clock] getNet]
set spare_cells {}
set spare_nets {}
set index 0
foreach location [lsort -integer -index 1 [lsort -integer -index 0 $placed]] {
    lassign $location x y rows
    set cluster_cells [lindex [dict get $layouts $rows] 0]
    set tag [format "%s%02d" $spare_prefix $index]
    set low [odb::dbNet_create $block ${tag}_low]
    set high [odb::dbNet_create $block ${tag}_high]
    lappend spare_nets $low $high
    foreach cell $cluster_cells {
        lassign $cell kind master row offset
        set inst [odb::dbInst_create $block $master ${tag}_$kind]
        set bottom [expr {$y + $row * $row_height}]
        set orientation R0
        foreach span [dict get $row_spans $bottom] {
            if {[lindex $span 0] <= $x && $x < [lindex $span 1]} {
                set orientation [lindex $span 2]
            }
        }
        $inst setOrient $orientation
        $inst setLocation [expr {$x + $offset}] $bottom
        $inst setPlacementStatus FIRM
        lappend spare_cells $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {$kind eq "tielo" && $pin eq "L_LO"} {
                $iterm connect $low
            } elseif {$kind eq "tiehi" && $pin eq "L_HI"} {
                $iterm connect $high
            } elseif {[$mterm getIoType] ne "INPUT"} {
                continue
            } elseif {[$mterm getSigType] eq "CLOCK" || $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$pin eq "RESET_B"} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
    }
    incr index
}
global_connect

foreach inst $spare_cells {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

set spare_area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu_per_um / $dbu_per_um}]
}
puts [format "spares: %d clusters of %d cells, %.0f um2, %d of %d grid points" \
    $index [llength $cluster_cells] $spare_area $index [llength $points]]
