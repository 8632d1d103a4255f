# Flat design of one mode and one corner, for sta or openroad

# Settings come from the environment (FLAT_*), as make passes them.
proc flat_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc flat_require {files} {
    foreach file $files {
        if {![file readable $file]} {
            error "missing $file"
        }
    }
}

set flat_top [flat_setting FLAT_TOP]
set flat_mode [flat_setting FLAT_MODE]
set flat_clocks [flat_setting FLAT_CLOCKS propagated]
set flat_sdc [flat_setting FLAT_SDC]
set flat_parasitics [flat_setting FLAT_PARASITICS]
flat_require [concat [flat_setting FLAT_LIBS] [flat_setting FLAT_NETLISTS] [lsearch -all -inline -not -exact $flat_sdc none]]
foreach {module spef} $flat_parasitics {
    if {$spef ne "none"} {
        flat_require $spef
    }
}

foreach lib [flat_setting FLAT_LIBS] {
    read_liberty $lib
}
foreach netlist [flat_setting FLAT_NETLISTS] {
    read_verilog $netlist
}
link_design $flat_top

# parasitics
# FLAT_PARASITICS pairs a module with its SPEF. A block's SPEF goes into every instance of it,
# and "none" leaves a module without parasitics, for a top that is not routed yet.
set flat_unextracted {}
foreach {module spef} $flat_parasitics {
    if {$module eq $flat_top} {
        set instances [list ""]
    } else {
        set instances [lmap cell [get_cells -hierarchical * -filter "ref_name == $module"] {get_full_name $cell}]
        if {![llength $instances]} {
            error "no instance of $module under $flat_top"
        }
    }
    foreach instance $instances {
        if {$spef eq "none"} {
            lappend flat_unextracted [expr {$instance eq "" ? $flat_top : $instance}]
        } elseif {$instance eq ""} {
            read_spef $spef
        } else {
            read_spef -path $instance $spef
        }
        puts "parasitics: [expr {$instance eq "" ? $flat_top : $instance}] from $spef"
    }
}

# constraints
# With ideal clocks the port budgets count from the clock edge, as the SDC gives them before a
# tree. A caller that sets its own conditions gives FLAT_SDC as none.
set ::clock_tree_built [expr {$flat_clocks eq "propagated"}]
if {$flat_sdc ne "none"} {
    set ::env(SIGNOFF_MODE) $flat_mode
    read_sdc $flat_sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Drivers without parasitics, other than ports that drive nothing. A SPEF whose names do not
# match its netlist leaves its nets unannotated, and the timing then misses their wires.
set flat_unannotated {}
if {![llength $flat_unextracted]} {
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set listing 0
    foreach line [split $report "\n"] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set listing 1
        } elseif {[regexp {^Found} $line]} {
            set listing 0
        } elseif {$listing && [string trim $line] ne ""} {
            set name [string trim $line]
            if {[llength [get_ports -quiet $name]]} {
                set net [get_nets -quiet $name]
            } else {
                set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            }
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend flat_unannotated $name
            }
        }
    }
}
