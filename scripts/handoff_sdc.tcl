# Constraints of one mode as the routed level resolves them, for the hand-off

# Read as the sign-off command reads the level: the layout with its macros and blocks by their
# abstracts and Liberty, so that the port budgets name the same reference pins.
proc fail {message} {
    puts "HANDOFF SDC FAIL $::env(HANDOFF_LEVEL) $::env(HANDOFF_MODE): cannot run: $message"
    exit 1
}

foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) $::env(HANDOFF_DEF) $::env(HANDOFF_SPEF) $::env(HANDOFF_CONSTRAINTS)] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "wrote $::env(HANDOFF_SDC)"
