# Before each hold repair: pad only the ends that miss the stage's margin

lappend ::hold_options -hold_missed_only
