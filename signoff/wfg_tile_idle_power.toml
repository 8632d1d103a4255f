# Power of the released wfg_tile at idle, for the top's power during a memory test.
# No limit binds here, since the release's own run judges the workload.
include = ["signoff/wfg_tile.limits.toml", "signoff/wfg_tile.sources.toml", "signoff/wfg_tile.common.toml"]
design = "designs/wfg_tile.json"

# During a memory test the sequence stands still, fd_valid stays low and the tile's pipeline clock
# is off, while its own clock keeps running. No tile bench run holds the inputs, because the vectors
# put random data on them in every idle cycle, so the window lies inside the last 40-cycle reset of
# the bench run reset (cycles 3,252 to 3,291), where every register is held. It runs from the rising
# edge of cycle 3,254 to that of cycle 3,291, at 6.6667 ns a cycle from the first edge at 3.333 ns.
# The inputs still switch there (46 bits a cycle) into their port buffers and the input registers'
# data pins, which the figure includes.
[power]
workload = "test=reset"
from_ns = 21697
to_ns = 21943

[files]
synth = "build/wfg_tile/synth.v"
def = "build/wfg_tile/final.def"
gds = "build/wfg_tile/final_filled.gds"
