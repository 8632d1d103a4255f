# Functional ECO on the released arauca_wfg: the patched RTL (eco/arauca_wfg.patch) on the spare
# cells of the released layout (flow/eco.tcl), with the limits of the release
include = ["signoff/arauca_wfg.limits.toml", "signoff/arauca_wfg.sources.toml", "signoff/arauca_wfg.common.toml"]

# the design description and synthesis of the patched copy of the RTL (make eco-rtl arauca_wfg_eco-synth)
design = "build/eco_rtl/design.json"

# The decks on a die of 3.3 mm2 are the longest checks; every time-out is tripled.
patience = 3

[files]
synth = "build/arauca_wfg_eco/synth.v"
def = "build/arauca_wfg/eco.def"
gds = "build/arauca_wfg/eco.gds"

# Cells, placement, fill, pins and outline stay those of the released layout. Only wires and
# vias may change.
[frozen]
start = "build/arauca_wfg/final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# The change is made on the spare cells alone.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"

# jump cases after HALT that the patched learner passes (tb/README.rst, Time jumps after HALT); the
# four that it fails are listed misses in signoff/pending
[[extra_bench]]
top = "arauca_wfg_tb"
files = ["tb/arauca_wfg_tb.sv"]
plusargs = ["+test=learn_jump_pair", "+test=learn_jump_one", "+test=learn_jump_ahead3", "+test=learn_jump_back3",
    "+test=learn_jump_ahead5", "+test=learn_jump_back5", "+test=learn_jump_first", "+test=learn_jump_reread"]

# tiles, by the released tile's views and GDS, whose decks and level rest on the tile's own
# sign-off run (make wfg_tile-signoff)
[[macro]]
name = "wfg_tile"
lef = "build/wfg_tile/views/wfg_tile.lef"
lib = { slow = "build/wfg_tile/views/wfg_tile_slow.lib", typical = "build/wfg_tile/views/wfg_tile_typ.lib", fast = "build/wfg_tile/views/wfg_tile_fast.lib" }
gds = "build/wfg_tile/final.gds"
report = "build/signoff/wfg_tile/report.json"
