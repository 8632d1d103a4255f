# Final database, netlist and parasitics of the level

source flow/common.tcl

set ::clock_tree_built 1
read_stage fill

write_stage final
write_sdc $build_dir/final.sdc

# via resistance as the technology LEF states it
# The estimates of the earlier stages change the cut layers' resistance in the database, and
# extraction takes it from there, so it is set back to the kit's figure first.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set cut [$tech findLayer $layer]
        if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
            $cut setResistance $ohms
        }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $lef

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef

# parasitics of each corner
# The kit's extraction rules are nominal. Sign-off times the slow corner at max RC and the fast
# one at min RC, which it takes as the nominal capacitance times 1.12 and 0.88, so each corner's
# copy differs from final.spef in its capacitance unit alone.
set file [open $build_dir/final.spef]
set nominal [read $file]
close $file
if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $nominal -> unit_value unit]} {
    error "no capacitance unit in $build_dir/final.spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub -line {^\*C_UNIT\s.*$} $nominal "*C_UNIT [expr {$scale * $unit_value}] $unit" spef
    set file [open $build_dir/final.$corner.spef w]
    puts -nonewline $file $spef
    close $file
    read_spef -corner $corner $build_dir/final.$corner.spef
}
unset nominal spef

# Port budgets count from the mean clock arrival at the registers, which the extracted wires
# move, so the constraints are read again.
read_constraints

# The report times the extracted layout plainly, as sign-off does, without the margins that
# the earlier stages aim with. The layout tool's hook for the timing views sets this up. It
# runs after the database is written, so the stage's output does not depend on it.
hook views

check_stage final
report_stage final none
report_clock_skew >> $build_dir/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final.rpt
