# Shared by every stage: settings, views, and the database handed from stage to stage

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level/settings.tcl

# The constraints take their mode from here.
set ::env(SIGNOFF_MODE) $mode

# A report can load one corner alone (REPORT_CORNER), as sign-off does: with both loaded, the
# constraints measure the port budgets from one register for both corners.
proc read_views {} {
    set ::corners {slow fast}
    if {[info exists ::env(REPORT_CORNER)]} {
        set ::corners $::env(REPORT_CORNER)
    }
    define_corners {*}$::corners
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach corner $::corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
}

# Spare cells go by the prefix of their names (spare_prefix in the settings).
proc is_spare {inst} {
    expr {[info exists ::spare_prefix] && [string match "${::spare_prefix}*" [$inst getName]]}
}

# Steps of the layout tool's own go in its hooks, by event.
proc hook {event} {
    if {[info exists ::env(HOOKS)] && [file exists $::env(HOOKS)/$event.tcl]} {
        uplevel #0 [list source $::env(HOOKS)/$event.tcl]
    }
}

# Stages behind the clock tree set ::clock_tree_built first, so that port budgets count from
# the mean arrival at the registers.
proc read_constraints {} {
    read_sdc $::env(SDC)
    # Inputs that the settings list (shift_settled_inputs) have a shift period to settle, which
    # sign-off's shift mode times, so the layout stages leave their setup out and repair does not
    # build their networks for the core clock. The timing views keep the arcs.
    if {$::mode eq "layout" && [info exists ::shift_settled_inputs]} {
        set_false_path -setup -from [get_ports $::shift_settled_inputs]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_lef_via_resistance
    set_dont_use $::env(DONT_USE_CELLS)
    hook constraints
}

# The platform's wire values give each via a tenth of the resistance that the technology LEF
# states, and they are written into the database, where extraction reads them too. Sign-off
# extracts with the LEF's figures, so every stage takes those.
proc set_lef_via_resistance {} {
    if {![info exists ::lef_via_resistance]} {
        set ::lef_via_resistance {}
        set lef [open $::env(TECH_LEF)]
        set layer ""
        foreach line [split [read $lef] "\n"] {
            if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
                set layer $name
            } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
                set cut [[ord::get_db_tech] findLayer $layer]
                if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
                    dict set ::lef_via_resistance $layer $ohms
                }
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
                set layer ""
            }
        }
        close $lef
    }
    dict for {layer ohms} $::lef_via_resistance {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Extracted parasitics of each corner
# The kit's extraction rules are nominal. Sign-off times the slow corner at max RC and the fast
# one at min RC, which it takes as the nominal capacitance times 1.12 and 0.88, so each corner's
# copy differs from the nominal file in its capacitance unit alone.
proc read_corner_parasitics {spef} {
    set file [open $spef]
    set nominal [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $nominal -> unit_value unit]} {
        error "no capacitance unit in $spef"
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {$corner ni $::corners} {
            continue
        }
        regsub -line {^\*C_UNIT\s.*$} $nominal "*C_UNIT [expr {$scale * $unit_value}] $unit" copy
        set name [file rootname $spef].$corner.spef
        set file [open $name w]
        puts -nonewline $file $copy
        close $file
        read_spef -corner $corner $name
    }
}

# Design rule repair, with the share of each slew limit that the settings keep in hand
# (slew_margin, in percent) and the longest unbuffered wire (max_wire_length, in um)
proc repair_design_rules {} {
    set options {}
    if {[info exists ::slew_margin]} {
        lappend options -slew_margin $::slew_margin
    }
    if {[info exists ::max_wire_length]} {
        lappend options -max_wire_length $::max_wire_length
    }
    repair_design {*}$options
}

# Setup in other modes
# The layout mode joins the constraints of the sign-off modes but for their case settings, so
# a path that one mode alone opens, such as the reset ports past their synchronizers in shift
# mode, is repaired in that mode (setup_modes in the settings). Each mode's case settings are
# taken off before the layout mode is read again.
# The constraints set the global mode as they are read, so the layout mode is kept aside and set
# again at the end: without that, the rest of the stage ran in the last mode repaired.
proc repair_setup_modes {parasitics} {
    if {![info exists ::setup_modes]} {
        return
    }
    set layout_mode $::mode
    foreach other $::setup_modes {
        set ::env(SIGNOFF_MODE) $other
        read_constraints
        estimate_parasitics $parasitics
        # A mode that meets is left alone. Its slack is not the layout mode's, and sizing for
        # area on it took cells down on paths that bind in the layout mode.
        if {[sta::worst_slack -max] < $::setup_margin} {
            repair_timing -setup -setup_margin $::setup_margin -skip_size_down
        }
        unset_case_analysis [all_inputs]
    }
    set ::mode $layout_mode
    set ::env(SIGNOFF_MODE) $layout_mode
    read_constraints
    estimate_parasitics $parasitics
}

# Hold repair
# The stages estimate at the slow corner's capacitance, where setup binds. Hold is repaired on the
# fast corner's, with the port budgets measured again on those wires, and the slow corner's are
# taken up again behind it. Ends that meet the margin get no further padding (the layout tool's
# hook), which the repair otherwise gave about 300 sample outputs and SRAM pins that met hold by
# 0.1 ns (run arauca_wfg-11).
proc repair_hold {parasitics margin} {
    foreach corner {fast slow} {
        set ::rules_corner $corner
        hook rules
        estimate_parasitics $parasitics
        read_constraints
        hook rules
        estimate_parasitics $parasitics
        if {$corner eq "fast"} {
            set ::hold_options {}
            hook hold_repair
            repair_timing -hold -hold_margin $margin {*}$::hold_options
        }
    }
}

proc read_stage {name} {
    read_views
    read_db $::build_dir/$name.odb
    read_constraints
}

proc write_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# Parasitics: -placement, -global_routing, or none where the stage has extracted its own.
proc report_stage {name {parasitics -placement}} {
    set report $::build_dir/$name.rpt
    if {$parasitics ne "none"} {
        estimate_parasitics $parasitics
    }
    report_design_area > $report
    report_worst_slack -max -digits 3 >> $report
    report_tns -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    set out [open $report a]
    foreach corner {slow fast} {
        puts $out [format "corner %s: setup %.3f, hold %.3f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    close $out
    report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} >> $report
    report_checks -path_delay min -format full_clock_expanded >> $report
}

# An input port that drives nothing is listed as an unconstrained endpoint once its input delay
# counts from a register's clock pin behind the tree, though it has no path to time. The top's
# unused APB address and enable bits are such ports, so these lines alone pass.
proc open_gaps {report} {
    set file [open $report]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set block [ord::get_db_block]
    set gaps 0
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
            continue
        }
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT"
                && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
            continue
        }
        incr gaps
    }
    return $gaps
}

# A stage fails on a gap in the constraints or a cell without supply.
proc check_stage {name} {
    set report $::build_dir/$name.checks.rpt
    check_setup -verbose > $report
    if {[open_gaps $report]} {
        error "$name: the constraints leave gaps, see $report"
    }
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]
            }
        }
    }
    if {[llength $open]} {
        error "$name: [llength $open] cells without supply, such as [lindex $open 0]"
    }
}
