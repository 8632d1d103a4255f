include = ["signoff/arauca_wfg.limits.toml", "signoff/arauca_wfg.sources.toml", "signoff/arauca_wfg.common.toml"]
design = "design.json"

# The decks on a die of 3.0 mm2 are the longest checks; every time-out is tripled.
patience = 3

[files]
synth = "build/arauca_wfg/synth.v"
def = "build/arauca_wfg/final.def"
gds = "build/arauca_wfg/final_filled.gds"

# tiles, by the routed tile's views and GDS, whose decks and level rest on the tile's own
# sign-off run (make wfg_tile-signoff)
[[macro]]
name = "wfg_tile"
lef = "build/wfg_tile/views/wfg_tile.lef"
lib = { slow = "build/wfg_tile/views/wfg_tile_slow.lib", typical = "build/wfg_tile/views/wfg_tile_typ.lib", fast = "build/wfg_tile/views/wfg_tile_fast.lib" }
gds = "build/wfg_tile/final_filled.gds"
report = "build/signoff/wfg_tile/report.json"
