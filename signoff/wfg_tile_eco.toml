# Metal-only ECO round on the released wfg_tile (flow/eco.tcl), with the limits of the release
include = ["signoff/wfg_tile.limits.toml", "signoff/wfg_tile.sources.toml", "signoff/wfg_tile.common.toml"]
design = "designs/wfg_tile.json"

# The decks and the mutant runs are the longest checks; their time-outs are doubled.
patience = 2

# The synthesized netlist stays the release's until a patch in eco/ changes the RTL.
[files]
synth = "build/wfg_tile/synth.v"
def = "build/wfg_tile/eco.def"
gds = "build/wfg_tile/eco_filled.gds"

# Cells, placement, fill, pins and outline stay those of the released layout. Only wires and
# vias may change.
[frozen]
start = "build/wfg_tile/final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
