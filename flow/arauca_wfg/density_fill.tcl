# density fill
# The top fills Activ, GatPoly and Metal1 to Metal5 outside the tiles and SRAMs, and TopMetal1
# over the whole die. TopMetal2 is the chip's (the plan, section Fill).
set density_fill_layers {Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set density_fill_blocks {wfg_tile RM_IHPSG13_1P_*}
set density_fill_edge_margin {Activ 1.1 GatPoly 1.1 Metal1 0.42 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 \
    TopMetal1 3.0}
set density_fill_wire_space {Metal1 0.5 Metal2 0.5 Metal3 0.5 Metal4 0.5 Metal5 0.5 TopMetal1 3.0}
set density_fill_clock_space 1.0
set density_fill_gap {Metal1 0.5 Metal2 0.5 Metal3 0.5 Metal4 1.0 Metal5 0.5 TopMetal1 3.0}
