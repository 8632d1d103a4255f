# The instance with its density fill written into the layout database, for extraction alone
# (make fill-extraction, make fill-bound). fill is fills (the DEF's FILLS) or ground (every
# piece as VSS). The tiles are read by their release views.
include = ["signoff/arauca_wfg.limits.toml", "signoff/arauca_wfg.sources.toml", "signoff/arauca_wfg.common.toml"]
design = "design.json"
patience = 3

[vars]
fill = "ground"

[files]
synth = "build/arauca_wfg/synth.v"
def = "build/arauca_wfg/final_$fill.def"
gds = "build/arauca_wfg/final_filled.gds"

[[macro]]
name = "wfg_tile"
lef = "build/wfg_tile/views/wfg_tile.lef"
lib = { slow = "build/wfg_tile/views/wfg_tile_slow.lib", typical = "build/wfg_tile/views/wfg_tile_typ.lib", fast = "build/wfg_tile/views/wfg_tile_fast.lib" }
gds = "build/wfg_tile/final_filled.gds"
report = "build/signoff/wfg_tile/report.json"
