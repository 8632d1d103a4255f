# Final database, netlist and parasitics of the level

source flow/common.tcl

set ::clock_tree_built 1
read_stage fill

write_stage final
write_sdc $build_dir/final.sdc

extract_parasitics -ext_model_file $::env(RCX_FLOW_RULES)
write_spef $build_dir/final.spef

read_corner_parasitics $build_dir/final.spef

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
