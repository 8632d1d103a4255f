# The tile with its density fill written into the layout database, for extraction alone
# (make fill-extraction, make fill-bound). fill is fills (the DEF's FILLS) or ground (every
# piece as VSS).
include = ["signoff/wfg_tile.limits.toml", "signoff/wfg_tile.sources.toml", "signoff/wfg_tile.common.toml"]
design = "designs/wfg_tile.json"
patience = 2

[vars]
fill = "ground"

[files]
synth = "build/wfg_tile/synth.v"
def = "build/wfg_tile/final_$fill.def"
gds = "build/wfg_tile/final_filled.gds"
