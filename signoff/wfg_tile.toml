include = "signoff/wfg_tile.limits.toml"
design = "designs/wfg_tile.json"

# memories of the top, which the bench instantiates around the tile
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
