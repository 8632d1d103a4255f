# Metal-only ECO round on the released arauca_wfg (flow/eco.tcl), with the limits of the release
include = ["signoff/arauca_wfg.limits.toml", "signoff/arauca_wfg.sources.toml", "signoff/arauca_wfg.common.toml"]
design = "design.json"

# The decks on a die of 3.0 mm2 are the longest checks; every time-out is tripled.
patience = 3

# A round that mends the function comes with its RTL change in rtl/, so the synthesized netlist
# is that of the changed RTL.
[files]
synth = "build/arauca_wfg/synth.v"
def = "build/arauca_wfg/eco.def"
gds = "build/arauca_wfg/eco_filled.gds"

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

# tiles, by the released tile's views and GDS, whose decks and level rest on the tile's own
# sign-off run (make wfg_tile-signoff)
[[macro]]
name = "wfg_tile"
lef = "build/wfg_tile/views/wfg_tile.lef"
lib = { slow = "build/wfg_tile/views/wfg_tile_slow.lib", typical = "build/wfg_tile/views/wfg_tile_typ.lib", fast = "build/wfg_tile/views/wfg_tile_fast.lib" }
gds = "build/wfg_tile/final_filled.gds"
report = "build/signoff/wfg_tile/report.json"
