# The kit's density rules on the filled instance, in a run of their own (make density). The
# global TopMetal2 minimum belongs to the chip, which draws TopMetal2 over the instance, so it
# stands in signoff/pending for this configuration alone and the instance's own sign-off runs
# without the density rules.
include = ["signoff/arauca_wfg.limits.toml", "signoff/arauca_wfg.sources.toml", "signoff/arauca_wfg.common.toml"]
design = "design.json"
patience = 3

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

# The extra rules run in the level's own sign-off, so this run takes the main deck and the density
# rules alone.
[decks]
density = true
extra_rules = false
