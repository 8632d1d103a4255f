# After the detailed route: repair of timing and limits on extracted parasitics, with the
# touched nets routed again, where the settings ask for it (routed_repair)

if {[info exists routed_repair] && $routed_repair} {
    if {![info exists routed_hold_margin]} {
        set routed_hold_margin $hold_margin
    }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_SLOW_RULES)]
}
