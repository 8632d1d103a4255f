# Power and static drop of the released arauca_wfg during a memory test, for the integration notes.
# No limit binds here; the release's own run judges the workload.
include = ["signoff/arauca_wfg.limits.toml", "signoff/arauca_wfg.sources.toml", "signoff/arauca_wfg.common.toml"]
design = "design.json"
patience = 3

# The window lies inside the test of all seven good SRAMs in the bench run mbist_faults, whose
# starting write the core takes in cycle 45,589 to 45,598 (tests/cases/mbist_faults.json): from
# cycle 45,610 to 51,200, at 6.6667 ns a cycle from the bench's first edge at 10 ns.
[power]
workload = "test=mbist_faults"
from_ns = 304078
to_ns = 341345
# Each tile counts at its idle power (signoff/wfg_tile_idle_power.toml), because the sequence
# stands still during the test and the tiles' pipeline clocks are off. The steering and
# coefficient inputs still follow the test's reads, which that figure covers only in part.
macro_mw.wfg_tile = 1.072

[files]
synth = "build/arauca_wfg/synth.v"
def = "build/arauca_wfg/final.def"
gds = "build/arauca_wfg/final_filled.gds"

[[macro]]
name = "wfg_tile"
lef = "build/wfg_tile/views/wfg_tile.lef"
lib = { slow = "build/wfg_tile/views/wfg_tile_slow.lib", typical = "build/wfg_tile/views/wfg_tile_typ.lib", fast = "build/wfg_tile/views/wfg_tile_fast.lib" }
gds = "build/wfg_tile/final_filled.gds"
report = "build/signoff/wfg_tile/report.json"
