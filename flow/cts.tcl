# Clock tree from the clock pin, then setup and hold repair on the propagated clocks

source flow/common.tcl

read_stage resize
estimate_parasitics -placement

# tree
set cts_options {}
if {[info exists cts_leaf_buffer]} {
    lappend cts_options -sink_clustering_buffer $cts_leaf_buffer
}
if {[info exists cts_cluster_diameter]} {
    lappend cts_options -sink_clustering_max_diameter $cts_cluster_diameter
}
hook clock_tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size {*}$cts_options
report_cts -out_file $build_dir/cts.tree.rpt

# early clock pins
# Each macro that the settings list (early_clock_pins: a cell pattern and a count of levels)
# takes its clock pins that many buffers up the tree, as long as the net above stays within the
# fanout limit. A_BIST_CLK moves with A_CLK, onto the same net: a BIST read runs on A_BIST_CLK
# while the Liberty gives A_DOUT an arc from A_CLK alone, so the two must never part.
if {[info exists early_clock_pins]} {
    foreach {pattern levels} $early_clock_pins {
        foreach inst [get_cells -filter "ref_name =~ $pattern"] {
            set db_inst [sta::sta_to_db_inst $inst]
            set clock_pin [$db_inst findITerm A_CLK]
            set pins [list $clock_pin]
            set bist_pin [$db_inst findITerm A_BIST_CLK]
            if {$bist_pin ne "NULL" && [$bist_pin getNet] ne "NULL" && [[$bist_pin getNet] getSigType] eq "CLOCK"} {
                if {[[$bist_pin getNet] getName] ne [[$clock_pin getNet] getName]} {
                    $bist_pin disconnect
                    $bist_pin connect [$clock_pin getNet]
                }
                lappend pins $bist_pin
            }
            for {set level 0} {$level < $levels} {incr level} {
                set driver [[$clock_pin getNet] getFirstOutput]
                if {$driver eq "NULL"} break
                set input [[$driver getInst] findITerm A]
                if {$input eq "NULL"} break
                set net [$input getNet]
                if {[llength [$net getITerms]] - 1 + [llength $pins] > $cts_cluster_size} break
                foreach pin $pins {
                    $pin disconnect
                    $pin connect $net
                }
            }
            set line "early clock pins [get_full_name $inst]:"
            foreach pin $pins {
                append line " [[$pin getMTerm] getName] on [[$pin getNet] getName]"
            }
            puts $line
        }
    }
}

# Port budgets count from the mean clock arrival at the registers, which exists only now,
# so the constraints are read again before any repair, once the tree's wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# repair at both corners
repair_design_rules
repair_timing -setup -setup_margin $setup_margin
repair_setup_modes -placement
repair_hold -placement $hold_margin
detailed_placement
check_placement

check_stage cts
write_stage cts
report_stage cts
report_clock_skew >> $build_dir/cts.rpt
