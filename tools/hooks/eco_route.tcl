# Before the detailed route of an ECO round: antenna cures by metal bridges alone, since the
# router's own cure would add diodes or repeaters to a metal-only change

lappend eco_route_options -bridge_antennas
