# Metal-only ECO round on the released arauca_wfg (flow/eco.tcl), with the limits of the release
include = ["signoff/arauca_wfg.limits.toml", "signoff/arauca_wfg.sources.toml", "signoff/arauca_wfg.common.toml"]
design = "design.json"

# The decks on a die of 3.3 mm2 are the longest checks; every time-out is tripled.
patience = 3

# The synthesized netlist stays the release's until a patch in eco/ changes the RTL.
[files]
synth = "build/arauca_wfg/synth.v"
def = "build/arauca_wfg/eco.def"
gds = "build/arauca_wfg/eco.gds"

# Cells, placement, fill, pins and outline stay those of the released layout. Only wires and
# vias may change.
[frozen]
start = "build/arauca_wfg/final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# tiles, by the views and GDS of the tile's own ECO round, whose decks and level rest on that
# round's sign-off run (signoff/wfg_tile_eco.toml)
[[macro]]
name = "wfg_tile"
lef = "build/wfg_tile/eco_views/wfg_tile.lef"
lib = { slow = "build/wfg_tile/eco_views/wfg_tile_slow.lib", typical = "build/wfg_tile/eco_views/wfg_tile_typ.lib", fast = "build/wfg_tile/eco_views/wfg_tile_fast.lib" }
gds = "build/wfg_tile/eco.gds"
report = "build/signoff/wfg_tile_eco/report.json"
