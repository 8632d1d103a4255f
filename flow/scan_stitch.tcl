# Scan chains stitched by place
#
# The scan flops are shared out into vertical strips, one chain each. A chain runs down
# the west half of its strip and back up the east half, in bands that it crosses east and
# west in turn, so that it starts and ends near the scan pins on the north edge.

source flow/common.tcl

read_stage place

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

proc output_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName].scan"]
        $q connect $net
    }
    $q getNet
}

# Tie cells that held a scan output low go with its old net.
proc free_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# A chain must not end on a flop that drives a port, which would join the scan output
# to that port, nor on one that the settings name (a synchronizer's first stage).
proc fit_for_tail {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
        return 0
    }
    foreach pattern $::scan_tail_exclude {
        if {[string match $pattern [$flop getName]]} {
            return 0
        }
    }
    return 1
}

proc settle_tail {order} {
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        if {[fit_for_tail [lindex $order $i]]} {
            return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
        }
    }
    error "no flop can end a scan chain"
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![is_spare $inst]} {
        lappend flops [list [lindex [centre $inst] 0] $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set count [llength $flops]

set chains [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] down] [snake [lrange $strip $half end] up]]
    set order [settle_tail $order]

    set scan_in [$block findBTerm [lindex $scan_inputs $chain]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
        puts $chains "$chain [string map {\\ {}} [$flop getName]]"
    }
    set scan_out [$block findBTerm [lindex $scan_outputs $chain]]
    free_port $scan_out
    $scan_out connect $previous
    puts "scan chain $chain: [llength $order] flops"
}
close $chains

check_stage stitch
write_stage stitch
report_stage stitch
