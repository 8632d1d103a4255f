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
read_spef $build_dir/final.spef
check_stage final
report_stage final none
report_clock_skew >> $build_dir/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final.rpt
