# Abstract and timing views of a placed block for the top, one view a session (VIEW: lef, or
# the corner of VIEW_LIBS)
#
# Each corner's Liberty is written in a session that has read that corner alone, because with
# several corners loaded the fast view takes the slow clock-to-output. The constraints are read
# without their driving cells, which would otherwise count into every arc of the model.

source flow/common.tcl

set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set database $build_dir/$::env(VIEW_STAGE).odb
file mkdir $view_dir

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# The block's layers above its top signal layer hold its supply straps alone, which stand in
# the abstract as pins. Their obstructions go, so that the level above can route between the
# straps.
if {$view eq "lef"} {
    read_db $database
    set abstract $view_dir/$top.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    set tech [[ord::get_db] getTech]
    set top_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
    set file [open $abstract]
    set lines [split [read $file] "\n"]
    close $file
    set file [open $abstract w]
    set in_obstruction 0
    set keep 1
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set keep 1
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

# one corner
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $database
hook views

# constraints without driving cells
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

read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${top}_$view -cell_name $top $view_dir/${top}_$view.lib
