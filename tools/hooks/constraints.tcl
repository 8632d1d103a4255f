# After the constraints of every layout stage: estimates from the extraction rules, and
# timing, repair and reports aimed at sign-off

set_extraction_rules_file $::env(RCX_RULES)
set_signoff_aim
