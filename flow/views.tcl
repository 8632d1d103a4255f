# Views of a routed level for the level above: its LEF abstract, or its Liberty at one
# corner (VIEW: lef, slow, typ or fast)
#
# Each corner's Liberty is written in a session that has read that corner alone, because with
# several corners loaded the fast view takes the slow clock-to-output.

source flow/common.tcl

set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# The layers above the level's top signal layer hold its supply straps alone, which stand in
# the abstract as pins. Their obstructions go, so that the level above can route between the
# straps.
if {$view eq "lef"} {
    read_def $::env(VIEW_DEF)

    # The DEF gives every port as a signal, and the level above must see its clocks as clocks.
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match clk_* [$bterm getName]]} {
            $bterm setSigType CLOCK
        }
    }
    set abstract $view_dir/$top.lef
    write_abstract_lef -bloat_occupied_layers $abstract

    set tech [[ord::get_db] getTech]
    set top_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
    set file [open $abstract]
    set lines [split [read $file] "\n"]
    close $file
    # Density fill that the level draws above its signal layers is obstructed where it lies.
    set filled_above {}
    if {[file exists flow/$top/density_fill.tcl]} {
        source flow/$top/density_fill.tcl
    }
    if {[info exists density_fill_area]} {
        foreach {name x0 y0 x1 y1} $density_fill_area {
            if {[[$tech findLayer $name] getRoutingLevel] > $top_level} {
                lappend filled_above $name $x0 $y0 $x1 $y1
            }
        }
    }
    set file [open $abstract w]
    set in_obstruction 0
    set keep 1
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set keep 1
            foreach {name x0 y0 x1 y1} $filled_above {
                puts $file "    LAYER $name ;"
                puts $file "     RECT  $x0 $y0 $x1 $y1 ;"
            }
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer [$tech findLayer $name]
            set keep [expr {$layer eq "NULL" || [$layer getRoutingLevel] <= $top_level}]
        }
        if {$keep} {
            puts $file $line
        }
    }
    close $file
    exit
}

set libraries [dict get [list slow $::env(SLOW_LIBS) typ $::env(TYP_LIBS) fast $::env(FAST_LIBS)] $view]
foreach lib $libraries {
    read_liberty $lib
}
read_def $::env(VIEW_DEF)
hook views

# constraints without driving cells
# A driving cell on an input, the clock's above all, would count into every arc of the model.
set source [open $::env(SDC)]
set constraints $view_dir/${top}_$view.sdc
set target [open $constraints w]
set continued 0
foreach line [split [read $source] "\n"] {
    set skip [expr {$continued || [regexp {^\s*set_driving_cell\M} $line]}]
    set continued [expr {$skip && [string index [string trimright $line] end] eq "\\"}]
    if {!$skip} {
        puts $target $line
    }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# parasitics of the corner
# The layout (VIEW_DEF) and its extraction at this corner (VIEW_SPEF) are those that sign-off
# exports and times. A net that the SPEF misses would have no wire in the view, so every net
# that drives a pin must be annotated.
read_spef $::env(VIEW_SPEF)
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set listing 0
set unannotated {}
foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set listing 1
    } elseif {[regexp {^Found} $line]} {
        set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
        set name [string trim $line]
        set net [get_nets -quiet $name]
        if {![llength $net]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        }
        if {[llength $net] && $net ne "NULL"
                && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend unannotated $name
        }
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] drivers without parasitics in $::env(VIEW_SPEF), such as [lindex $unannotated 0]"
}

set library $view_dir/${top}_$view.lib
write_timing_model -library_name ${top}_$view -cell_name $top $library

# The model gives the placed cells' area, and the level above needs the outline's.
set die [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
set file [open $library]
set text [read $file]
close $file
if {![regsub {(cell\s*\(\s*"?[^)"]*"?\s*\)\s*\{[^\}]*?\marea\s*:\s*)[0-9.eE+-]+} $text "\\1$area" text]} {
    error "no cell area in $library"
}
set file [open $library w]
puts -nonewline $file $text
close $file
