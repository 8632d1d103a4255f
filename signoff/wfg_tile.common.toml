# Modes, port budgets and settings that the release and its ECO round share

[[mode]]
name = "func"
sdc = ["constraints/wfg_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfg_tile.sdc"]

# port budgets of the partition
# Every tile port is registered inside the tile, and the top takes the rest of the cycle
# (the specification, section Tiles). The neighbour drives through a repeater and each
# output sees a repeater input and a short wire.
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 10]
output_ns = [0, 10]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan flops and chains come in after the floorplan. The enable is low in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Nothing inside the tile reads scan_mode, since the tile has no reset synchronizer to
# bypass. The port stays so that every tile has the interface of the specification.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the scan mode reaches only the top's reset synchronizers"

# static IR drop
# The tile is fed only where the top's TopMetal1 straps cross its Metal5 pins, at the tile
# position with the fewest crossings. The points are generated from the top's DEF into
# signoff/wfg_tile.sources.toml (make power-sources).
[power]
mode = "func"
# Every target holds at the slow corner, the drop too.
corner = "slow_1p08V_125C"
