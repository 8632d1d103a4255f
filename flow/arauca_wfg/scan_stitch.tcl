# Scan chains of the top stitched by place, through the tiles' own chains
#
# The clk_core flops are shared out into vertical strips, one for each of chains 0 to 7, west
# to east, and chain k passes through chain k % 2 of tile k / 2, which lies below its strip.
# A chain runs down the west half of its strip to the tile's scan input and from the tile's
# scan output back up the east half, in bands that it crosses east and west in turn, so that
# it starts and ends near the scan pins on the north edge. Chain 8 holds the clk_apb flops in
# the same way, without a tile.

source flow/common.tcl
source flow/arauca_wfg/macros.tcl

read_stage place

# The legalizer takes a partial blockage for a hard one and would clear the floorplan's density
# screen of cells, so the screen goes once global placement has used it.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Global placement leaves some cells in the SRAMs' halos, next to their pins. They go to legal
# rows first, so that the chains follow the rows the cells end in.
detailed_placement
check_placement

set block [ord::get_db_block]
set scan_masters [dict values $scan_swap]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {[$box xMin] + [$box getDX] / 2}] [expr {[$box yMin] + [$box getDY] / 2}]
}

proc snake {flops direction} {
    set band [ord::microns_to_dbu $::scan_band]
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {$direction eq "down" ? -$y / $band : $y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc by_x {flops} {
    set keyed [lmap flop $flops { list [lindex [centre $flop] 0] $flop }]
    lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

# Flops that a clock port reaches through clock gates, buffers and inverters
proc clock_domain {port} {
    set flops {}
    set nets [list [[$::block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::scan_masters} {
                if {![is_spare $inst]} {
                    lappend flops $inst
                }
            } elseif {[regexp {^sg13g2_(slgcp|lgcp|buf|inv|clkbuf)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

proc output_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName].scan"]
        $q connect $net
    }
    $q getNet
}

# Tie cells that held a scan output or a tile's scan input low go with their net.
proc free_pin {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        return
    }
    $term disconnect
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# whether a net comes from a tie cell, through the buffers that repair put on it
proc tied {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# A chain must not end on a flop that drives a port, which would join the scan output to
# that port, nor on one that the settings name (a synchronizer's first stage). Nor may it end
# on a flop whose reset pin is tied, since the scan output would stay unknown after reset.
proc fit_for_tail {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
        return 0
    }
    set reset [$flop findITerm RESET_B]
    if {$reset ne "NULL" && [tied [$reset getNet]]} {
        return 0
    }
    foreach pattern $::scan_tail_exclude {
        if {[string match $pattern [$flop getName]]} {
            return 0
        }
    }
    return 1
}

# The flop ahead of a tile must not drive a pin of a macro, even through buffers, since a
# timing model cannot tell that two of its pins switch together.
proc fit_for_tile {flop} {
    set nets [list [[$flop findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                return 0
            }
            if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return 1
}

proc settle_tail {order {fit fit_for_tail}} {
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        if {[$fit [lindex $order $i]]} {
            return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
        }
    }
    error "no flop can end a scan chain"
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $::block $name]
    }
    $port getNet
}

# A tile's scan input takes its chain through an AND gate with the scan enable, so that it
# stays low outside shift, as the tied input of the RTL does. The tile's inputs then carry
# the same values as in the RTL in functional mode, where equivalence compares them.
proc tile_scan_gate {tile input chain} {
    set name "[$tile getName].scan_gate_[string map {[ _ ] {}} $input]"
    set gate [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_gate_cell] $name]
    [$gate findITerm A] connect $chain
    [$gate findITerm B] connect [[$::block findBTerm $::scan_enable] getNet]
    set net [odb::dbNet_create $::block "${name}_out"]
    [$gate findITerm X] connect $net
    lassign [[$tile findITerm $input] getAvgXY] found x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return $net
}

# Each element of a chain is a flop, or a tile's scan input and output pins.
proc stitch {chain elements} {
    set previous [port_net [lindex $::scan_inputs $chain]]
    set flops 0
    foreach element $elements {
        if {[llength $element] == 1} {
            [$element findITerm SCD] connect $previous
            set previous [output_net $element]
            puts $::chains "$chain [string map {\\ {}} [$element getName]]"
            incr flops
        } else {
            lassign $element tile input output
            set scan_in [$tile findITerm $input]
            free_pin $scan_in
            $scan_in connect [tile_scan_gate $tile $input $previous]
            set scan_out [$tile findITerm $output]
            if {[$scan_out getNet] eq "NULL"} {
                $scan_out connect [odb::dbNet_create $::block "[$tile getName].$output"]
            }
            set previous [$scan_out getNet]
            puts $::chains "$chain [$tile getName]/$input"
        }
    }
    set scan_out [$::block findBTerm [lindex $::scan_outputs $chain]]
    free_pin $scan_out
    $scan_out connect $previous
    return $flops
}

# domains
set apb_flops [clock_domain $scan_apb_clock]
set core_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && $inst ni $apb_flops && ![is_spare $inst]} {
        lappend core_flops $inst
    }
}
set core_flops [by_x $core_flops]
set count [llength $core_flops]
set tile_chains [expr {$scan_chains - 1}]
puts "scan: [llength $core_flops] clk_core and [llength $apb_flops] $scan_apb_clock flops"

set chains [open $build_dir/scan_chains.txt w]

# chains through the tiles
for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $count / $tile_chains}] [expr {($chain + 1) * $count / $tile_chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set tile [macro_inst [lindex $tiles [expr {$chain / 2}]]]
    set bit [expr {$chain % 2}]
    set order [concat [settle_tail [snake [lrange $strip 0 [expr {$half - 1}]] down] fit_for_tile] \
        [list [list $tile "scan_in\[$bit\]" "scan_out\[$bit\]"]] \
        [settle_tail [snake [lrange $strip $half end] up]]]
    set flops [stitch $chain $order]
    puts "scan chain $chain: $flops flops and chain $bit of [$tile getName]"
}

# clk_apb chain
set half [expr {[llength $apb_flops] / 2}]
set apb_flops [by_x $apb_flops]
set order [settle_tail [concat [snake [lrange $apb_flops 0 [expr {$half - 1}]] down] \
    [snake [lrange $apb_flops $half end] up]]]
set flops [stitch $tile_chains $order]
puts "scan chain $tile_chains: $flops flops"
close $chains
global_connect
detailed_placement
check_placement

check_stage stitch
write_stage stitch
report_stage stitch
