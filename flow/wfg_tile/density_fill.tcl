# density fill
# The tile fills its own layers. Metal5 is filled between the straps only below the band in which
# the top routes Metal5 over the tiles (y above 430 um, and the last 8 um of the east edge), and
# the abstract obstructs the filled area (the plan, section Fill).
set density_fill_layers {Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5}
set density_fill_area {Metal5 10 10 566 420}
# Each layer keeps its whole rule to drawn shapes from the die edge, so the shapes of an abutted
# neighbour at its own edge stay clear.
set density_fill_edge_margin {Activ 1.1 GatPoly 1.1 Metal1 0.42 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set density_fill_wire_space {Metal1 0.5 Metal2 0.5 Metal3 0.5 Metal4 0.5 Metal5 0.5}
set density_fill_clock_space 1.0
# Metal5 fill is spread out to stay under the 60% global maximum beside the 5 um straps.
set density_fill_gap {Metal1 0.5 Metal2 0.5 Metal3 0.5 Metal4 1.0 Metal5 2.0}
