# Balanced buffer trees for the reset domains and the scan enable (planned_trees), sourced by
# the resize stage

set block [ord::get_db_block]
set db [ord::get_db]

# rows
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] \
        [[$row getSite] getWidth]]
}

# Repeaters of an old tree: 1 for a buffer, -1 for an inverter, 0 for any other cell
proc tree_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
        return 0
    }
    expr {[$cell is_buffer] ? 1 : ([$cell is_inverter] ? -1 : 0)}
}

# Halving, so that every group is full but for at most one load, and groups stay compact. A
# group wider than the diameter (in database units, 0 for none) is cut again at its widest gap.
proc tree_split {nodes groups diameter} {
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $nodes]
    if {$groups == 1} {
        if {$diameter == 0 || [llength $nodes] == 1 || max($width, $height) <= $diameter} {
            return [list $nodes]
        }
        set count 1
        set widest 0
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set count $index
            }
        }
        return [concat [tree_split [lrange $sorted 0 [expr {$count - 1}]] 1 $diameter] \
            [tree_split [lrange $sorted $count end] 1 $diameter]]
    }
    set first [expr {$groups / 2}]
    set count [expr {round(double([llength $nodes]) * $first / $groups)}]
    concat [tree_split [lrange $sorted 0 [expr {$count - 1}]] $first $diameter] \
        [tree_split [lrange $sorted $count end] [expr {$groups - $first}] $diameter]
}

# A buffer stands on the row nearest to its group's centre, so that it never lands on a macro.
proc tree_place {inst x y} {
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    set best {}
    foreach span $::row_spans {
        lassign $span left right bottom orient site
        set row_x [expr {min(max($x, $left), $right - [$master getWidth])}]
        set distance [expr {abs($row_x - $x) + abs($bottom - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set row_x [expr {$left + $site * int(($row_x - $left) / $site)}]
            set best [list $distance $row_x $bottom $orient]
        }
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach {tree source tree_buffers} $planned_trees {
    # root
    # A port's tree hangs from its input buffer. A reset tree hangs from the one cell besides
    # flops that the synchronizer's output feeds, its scan bypass mux, so that shift mode
    # reaches the same tree from the port.
    set port [$block findBTerm $source]
    if {$port ne "NULL"} {
        set source_net [$port getNet]
    } else {
        set source_net [$block findNet $source]
    }
    if {$source_net eq "NULL"} {
        error "tree $tree: no net $source"
    }
    # A scan chain may end on the synchronizer, so its output buffer is no root.
    set roots {}
    foreach iterm [$source_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
            continue
        }
        lappend roots $inst
    }
    if {[llength $roots] != 1} {
        error "tree $tree: $source feeds [llength $roots] cells besides flops, not one"
    }
    set root [lindex $roots 0]
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_net [$iterm getNet]
        }
    }

    # loads behind the old repeaters
    # The buffers and inverter pairs that synthesis and placement put on the net go. A buffer
    # under dont_touch, such as the tiles' branch, is a load. Every load must see the root's own
    # polarity, since the new tree holds buffers alone.
    set sinks {}
    set old_repeaters {}
    set queue [list $root_net 1]
    while {[llength $queue]} {
        set queue [lassign $queue net polarity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [tree_repeater $inst]
            set output NULL
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output $pin
                }
            }
            if {$kind != 0 && ![$inst isDoNotTouch] && $output ne "NULL"
                    && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
                lappend old_repeaters $inst
                lappend queue [$output getNet] [expr {$polarity * $kind}]
            } elseif {$polarity < 0} {
                error "tree $tree: [$inst getName] takes $source inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }

    # A load under dont_touch is let go while it is moved to the tree.
    set nodes {}
    set held {}
    foreach iterm $sinks {
        if {[[$iterm getInst] isDoNotTouch]} {
            lappend held [$iterm getInst]
            [$iterm getInst] setDoNotTouch 0
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend nodes [list $x $y $iterm]
        $iterm disconnect
    }
    foreach inst $old_repeaters {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                set net [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # levels, from the loads up
    set level 1
    set buffers 0
    set tree_cells $held
    set tree_nets [list $root_net]
    while {1} {
        set cell [lindex $tree_buffers [expr {min($level, [llength $tree_buffers]) - 1}]]
        set master [$db findMaster $cell]
        set wanted [expr {([llength $nodes] + $tree_fanout - 1) / $tree_fanout}]
        set diameter 0
        if {$level == 1} {
            set diameter [expr {round($tree_cluster_diameter * [$block getDbUnitsPerMicron])}]
        }
        set groups [tree_split $nodes $wanted $diameter]
        set next {}
        set index 0
        foreach group $groups {
            set name ${tree}_level${level}_$index
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_out]
            [$inst findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach node $group {
                lassign $node x y iterm
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            tree_place $inst [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            lappend tree_cells $inst
            lappend tree_nets $net
            set input [$inst findITerm A]
            lassign [$input getAvgXY] found x y
            lappend next [list $x $y $input]
            incr index
        }
        incr buffers [llength $groups]
        if {[llength $groups] == 1} {
            break
        }
        set nodes $next
        incr level
    }
    [lindex $next 0 2] connect $root_net

    # Repair takes hand-built buffers out again, so the tree's cells and nets are kept under
    # dont_touch. Nothing repairs their slew or load after this.
    foreach inst $tree_cells {
        $inst setDoNotTouch 1
    }
    foreach net $tree_nets {
        $net setDoNotTouch 1
    }
    puts [format "tree %s: %d loads from %s, %d old repeaters out, %d levels of %d buffers" \
        $tree [llength $sinks] [$root getName] [llength $old_repeaters] $level $buffers]
}
global_connect
