# Synthesis of one level at the slow corner

set top $::env(TOP)
set out $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# Liberty of the cells first, since it sets the units, and the macros last
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Scan flops come in after the floorplan, and the clock gates only where the RTL places them.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Hardened blocks stay instances, timed by their own views once these exist.
foreach block $::env(BLOCKS) {
    read_rtl -blackbox $block
}
read_rtl -top $top -include rtl {*}$::env(RTL)
set_reset_inputs $::env(RESETS)

# Registers keep their names, kind and polarity, so that sign-off and the equivalence
# check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $::env(SDC)

# Synthesis keeps no margin of its own. A late derate 5% over the layout's leaves room for
# what placement and the clock tree take.
set_timing_derate -late -cell_delay [expr {1.05 + $::env(SYNTH_MARGIN)}]
set_timing_derate -late -net_delay [expr {1.05 + $::env(SYNTH_MARGIN)}]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/synth.v
report_results > $out/synth.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 10 > $out/synth_timing.rpt
