# After the detailed route: repair of timing and limits on extracted parasitics, with the
# touched nets routed again, where the settings ask for it (routed_repair)

# Setup and the limits are repaired on the slow corner's copy of the extraction rules, and hold
# on the fast corner's in a round of its own, where setup already meets and nothing else moves.
# The hold round pads only the ends that miss its margin, as the earlier hold repairs do. Once
# started it otherwise pads every end under its own target, which put 69 buffers on release
# 2.2's top for two SRAM pins (run hold-round-01). It also mends the limits that its buffers
# break: one of four that it put at SRAM pins of release 3.1's top drove A_ADDR[4] of u_desc_ram
# at 0.627 ns against the pin's 0.595 ns (run arauca_wfg-14).
if {[info exists routed_repair] && $routed_repair} {
    if {![info exists routed_hold_margin]} {
        set routed_hold_margin $hold_margin
    }
    repair_routed_timing -setup_margin $setup_margin -skip_hold \
        -extract_args [list -ext_model_file $::env(RCX_SLOW_RULES)]
    repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
        -hold_args [list -hold_missed_only] \
        -extract_args [list -ext_model_file $::env(RCX_FAST_RULES)]
}
