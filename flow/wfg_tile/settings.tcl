# wfg_tile flow settings, by stage

set top wfg_tile

# The layout closes the functional and the shift paths together (see the constraints).
set mode layout

# floorplan
# The core holds the synthesized cells with their flops at scan size, and the growth that
# placement, the clock tree and repair bring, at the planned utilization. Release 2.1's flow grew
# the 167,989 um2 at scan size by 5.3% to 6.3% over three cores and placements (run wfg_tile-12),
# and the middle of that keeps the tile inside the band. Release 1.0's flow grew them by 10.3%,
# which left release 2.1's tile at 55.4%.
set utilization 0.58
set utilization_tolerance 0.05
set repair_growth 0.057
set aspect_ratio 1.0
set site_name CoreSite
set core_margin {7.68 7.56}
set track_pitch {0.48 0.42}
set signal_layers {Metal2 Metal4}
set pin_layer Metal4
set pin_size {0.2 1.0}

# pins, west to east along each edge
set clock_pin clk_core
set north_west_pins {fd_valid fd_tag fd_code fd_carrier fd_steer fd_env}
set north_east_pins {fd_ref_slot fd_coef_re fd_coef_im ref_i ref_q rst_core_n scan_en scan_mode scan_in scan_out}
set south_pins {smp_valid smp_tag smp_i smp_q}
set east_pins {}
set west_pins {}

# scan
set scan_chains 2
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1]}
set scan_outputs {scan_out[0] scan_out[1]}
set scan_swap {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_band 30.0
set scan_tail_exclude {}

# power grid
# Metal1 rails, vertical Metal4 straps, and horizontal Metal5 straps that are the supply
# pins. Offsets give the centre of the first strap from the core's corner, and each net
# repeats at the pitch.
set supply_layers {Metal1 Metal4 Metal5}
set rail_width 0.44
set strap4_width 2.0
set strap4_pitch 70.0
set strap4_offset 20.0
set strap5_width 5.0
set strap5_pitch 50.0
set strap5_offset 15.0

# spare cells
# Each cluster holds the cells that the usual metal fixes need, with its own tie cells. Sixteen
# clusters on a 4 x 4 grid give 3,194 um2, 1.7% of the routed cells, and leave no cell more than
# about 140 um from a spare of each kind (the plan, section Spare cells).
set spare_prefix spare_
set spare_mix {
    sg13g2_inv_2 2
    sg13g2_buf_2 2
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_a21o_1 1
    sg13g2_o21ai_1 1
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_sdfrbp_1 1
}
set spare_cluster_rows 3
set spare_grid {4 4}
set spare_clock clk_core
# largest distance, centre to centre and along x and y, from a logic cell to a spare of each kind
set spare_reach 160

# global placement
# The target density is the cells' share of the core at placement (52%) with a small allowance.
# At 0.65 the placer spread the first, clustered placement outward from a point west of the
# centre and left a hole about 100 um across there, which the routed tile kept.
set place_density 0.56

# resize
# Repair keeps the 5% of the core period that the release aims at (0.33 ns at the 150 MHz grade,
# 0.36 ns at 137.5 MHz), and about 0.1 ns more for what the detailed route and sign-off's own
# extraction take.
set setup_margin 0.45
# The scan enable's network is timed in shift mode alone, at the shift clock.
set setup_modes {shift}
# The scan enable settles within a shift period (the plan, section Scan).
set shift_settled_inputs scan_en

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no cluster of sinks is larger.
set cts_cluster_size 8
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The instance's skew of 0.7 ns covers the top's registers and all four tiles, so the tile
# keeps well inside it.
set cts_max_skew 0.15
# The clusters' own buffers are the smallest. At the workload a leaf of eight flops switches
# every cycle, and buf_2 spends about half the energy of the buf_4 that the tree builder chose,
# with the clock-pin slew still well inside the limit.
set cts_leaf_buffer sg13g2_buf_2
set hold_margin 0.05

# power recovery on the global routes
# Cells on paths with more than 0.5 ns of setup slack are sized down (run wfg_tile-12).
set recover_margin 0.5

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 10

# fill
# Plain fill only, because the kit's decap cells break the Metal1 spacing rule.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
