include = ["signoff/wfg_tile.limits.toml", "signoff/wfg_tile.sources.toml", "signoff/wfg_tile.common.toml"]
design = "designs/wfg_tile.json"

# The decks and the mutant runs are the longest checks; their time-outs are doubled.
patience = 2

[files]
synth = "build/wfg_tile/synth.v"
def = "build/wfg_tile/final.def"
gds = "build/wfg_tile/final_filled.gds"
