# Global route on the signal layers, with repair on the routes' parasitics

source flow/common.tcl

set ::clock_tree_built 1
read_stage cts

# diodes at hardened blocks
# The kit's antenna deck sees no gate inside a block and passes a net whose driver only a
# higher metal joins, so a net across a block's edge can break the rule unseen. Each such net
# gets a diode beside the block's input pin, or beside every gate that the block's output
# drives, ahead of routing. Clock nets keep their tree as built.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
proc add_diode {net x y} {
    set diode [odb::dbInst_create $::block $::diode_master "block_diode_$::diodes"]
    # A planned tree's nets are under dont_touch, which the diode's pin must pass.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set_dont_touch [get_cells [$diode getName]]
    incr ::diodes
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BLOCKS)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    set box [[$sink getInst] getBBox]
                    add_diode $net [$box xMin] [$box yMin]
                }
            }
        }
    }
}
if {$diodes} {
    global_connect
    detailed_placement
    check_placement
    puts "global route: $diodes diodes at the pins of hardened blocks"
}

# Clock nets route on the signal layers unless the settings give them their own (clock_layers).
if {![info exists clock_layers]} {
    set clock_layers $signal_layers
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/groute.congestion.rpt -verbose
# Each incremental route below rewrites the report, so the tree's own route is kept aside.
if {[file exists $build_dir/groute.congestion.rpt]} {
    file copy -force $build_dir/groute.congestion.rpt $build_dir/groute.tree.congestion.rpt
}
estimate_parasitics -global_routing

# Port budgets count from the mean clock arrival on the routes' wires.
read_constraints
estimate_parasitics -global_routing

# repair on the routes
# Each repair moves some cells, whose nets are routed again before the next one.
repair_design_rules
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin
repair_setup_modes -global_routing
repair_hold -global_routing $hold_margin

# power recovery
# Cells on paths with more setup slack than the settings keep in hand (recover_margin) are
# sized down. The recovery can take a path below the stage's own margin, so setup and then hold
# are repaired again behind it.
if {[info exists recover_margin]} {
    repair_timing -recover_power 100 -setup_margin $recover_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_hold -global_routing $hold_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement

check_stage groute
write_stage groute
report_stage groute -global_routing
