# Where a step asks for one corner's copy of the extraction rules (rules_corner)

set_extraction_rules_file $::env(RCX_[string toupper $::rules_corner]_RULES)
