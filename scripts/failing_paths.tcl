# Endpoints below a slack threshold, flat, in one mode at one corner, as JSON for path_classes.py

# PATHS_SLACK is the threshold in ns (0 lists the failing endpoints), PATHS_OUT the file prefix.
set threshold [expr {[info exists ::env(PATHS_SLACK)] ? $::env(PATHS_SLACK) : 0.0}]
set prefix $::env(PATHS_OUT)
if {[catch {source scripts/flat_design.tcl} message]} {
    puts "failing paths: cannot run: $message"
    exit 1
}

# one worst path an endpoint, at most 20,000 in each of setup and hold
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max $threshold -format json > $prefix.$delay.json
}
puts "failing paths: wrote $prefix.max.json and $prefix.min.json below $threshold ns"
