# The kit's density rules on the filled tile, in a run of their own (make density). TopMetal1 and
# TopMetal2 belong to the level above, so their global minimum rules stand in signoff/pending
# for this configuration alone and the tile's own sign-off runs without the density rules.
include = ["signoff/wfg_tile.limits.toml", "signoff/wfg_tile.sources.toml", "signoff/wfg_tile.common.toml"]
design = "designs/wfg_tile.json"
patience = 2

[files]
synth = "build/wfg_tile/synth.v"
def = "build/wfg_tile/final.def"
gds = "build/wfg_tile/final_filled.gds"

# The extra rules run in the level's own sign-off, so this run takes the main deck and the density
# rules alone.
[decks]
density = true
extra_rules = false
