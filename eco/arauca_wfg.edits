# Metal-only edits of the routed top, applied in order by flow/eco.tcl (syntax as in
# eco/wfg_tile.edits). The list is empty: the top's round equals its release.
