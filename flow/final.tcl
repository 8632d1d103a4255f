# Final database, netlist and parasitics of the level

source flow/common.tcl

set ::clock_tree_built 1
read_stage fill

write_stage final
write_sdc $build_dir/final.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
check_stage final
report_stage final none
report_clock_skew >> $build_dir/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final.rpt
