# After the constraints of every layout stage: estimates from the extraction rules at the slow
# corner's RC, and timing, repair and reports aimed at sign-off

set_extraction_rules_file $::env(RCX_SLOW_RULES)

# Sign-off times by the Liberty tables alone, on wires extracted without crosstalk. The aim's
# crosstalk and fitted terms read setup 0.92 ns and hold 0.03 ns worse than sign-off at the top
# of release 2.0, and repair paid for them in buffers and larger cells.
set_signoff_aim -placed
