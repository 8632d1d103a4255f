# arauca_wfg flow settings, by stage

set top arauca_wfg

# The layout closes the functional and the shift paths together (see the constraints).
set mode layout

# floorplan
set site_name CoreSite
set core_margin {7.68 7.56}
set track_pitch {0.48 0.42}
# TopMetal1's wires are 1.64 um wide and 1.64 um apart, so its tracks lie 3.28 um apart, not at
# the technology LEF's 2.28 um. With 2.28 um the global route counted a third more crossings
# over the SRAM rows than the router can lay, and the router took the rest through the gaps.
set top_metal1_pitch 3.28
set signal_layers {Metal2 TopMetal1}
set die_ratio 2.5

# Bands from south to north, in um, each rounded up to whole rows. The halos of the SRAM rows
# count in the bands: the feeder band holds the south row's pin-side halo, the control band the
# south row's north halo and the north row's pin-side halo. The feeder band has about 58 um of
# rows over its halo, not 30: the broadcast to the tiles runs east-west in it, and with 30 um the
# global route overflowed there by 700 tracks on Metal3. It also takes the height that release
# 2.1's lower tile gave back, so that the die stays as it was (run arauca_wfg-11). The output strip holds only the
# sample streams' port buffers. The control band is as low as the north row allows: below about
# 152 um the die gets narrower than the row's west group and half the corridor. Its logic then
# fills about three quarters of its rows (run arauca_wfg-08).
set output_strip 10.0
set feeder_band 98.0
set control_band 155.0
# The global router's gcells are 15 Metal2 tracks square, counted from the die's origin.
set gcell_size 7.2

# tiles, west to east
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set tile_channel 20.0
set tile_channel_max 25.0
set tile_edge_min 20.0
set tile_row_clearance 1.0

# SRAM rows, by wrapper instance, west to east
# The gaps of the south row carry about 400 nets between the control band and the feeder
# band. At 80 um the east gap overflowed by 240 tracks in the global route.
set south_row {u_coef_ram0 u_steer_ram u_coef_ram1}
set south_gap 120.0
set north_west_row {u_desc_ram u_code_ram}
set north_east_row {u_refdly_ram u_capture_ram}
set corridor 200.0
set halo_pin_side 40.0
set halo_other 20.0
# A density screen (width in um, highest density in percent) covers the feeder band at
# u_steer_ram's south-east corner, west of its east halo. Nets from the east gap turn west there
# under the SRAM's last data pins. In release 2.1 cells filled 62% of the corner after the clock
# tree, against 57% under the rest of the pin edge, and the six gcell edges over the reserve lay
# within 120 um of the halo. Global placement scales its target density by the cap, so 50 places
# the corner at about 26%. At 70 one Metal2 edge at the gap's west wall stayed over.
set steer_corner_screen {128.0 50}
set macro_orientation R0
set soft_blockages 2
set macro_instances {u_tile0 u_tile1 u_tile2 u_tile3 u_coef_ram0 u_steer_ram u_coef_ram1
    u_desc_ram u_code_ram u_refdly_ram u_capture_ram}
set halo_instances {u_coef_ram0 u_steer_ram u_coef_ram1 u_desc_ram u_code_ram u_refdly_ram u_capture_ram}

# pins
# The north pins stand over the corridor, the APB side west of clk_core and the loopback and
# test ports east of it. The sync bus leaves on the east edge at the offsets at which it enters
# on the west edge, so that instances abut. Each sample stream leaves below its own tile.
set clock_pin clk_core
set north_west_pins {rst_apb_n clk_apb apb_addr apb_sel apb_enable apb_write apb_wdata apb_rdata
    apb_ready apb_slverr rst_core_n}
set north_east_pins {lb_valid lb_i lb_q pos_strap scan_en scan_mode scan_in scan_out}
set west_pins {sync_in_strobe sync_in_cmd sync_in_time}
set east_pins {sync_out_strobe sync_out_cmd sync_out_time}
set south_pins {smp0_valid smp0_tag smp0_i smp0_q smp1_valid smp1_tag smp1_i smp1_q
    smp2_valid smp2_tag smp2_i smp2_q smp3_valid smp3_tag smp3_i smp3_q}
set matched_pins {sync_in_strobe sync_out_strobe sync_in_cmd sync_out_cmd sync_in_time sync_out_time}
set pins_over {smp0_* u_tile0 smp1_* u_tile1 smp2_* u_tile2 smp3_* u_tile3}
set pins_between {apb_* u_code_ram u_refdly_ram lb_* u_code_ram u_refdly_ram
    scan_* u_code_ram u_refdly_ram clk_* u_code_ram u_refdly_ram rst_* u_code_ram u_refdly_ram
    pos_strap* u_code_ram u_refdly_ram}
set pins_beside {sync_in_* u_steer_ram u_desc_ram sync_out_* u_steer_ram u_desc_ram}
set edge_pin_layer Metal4
set side_pin_layer Metal3
set edge_pin_size {0.2 1.0}
set side_pin_size {1.0 0.2}

# placement regions in the control band: name, register patterns, offset of the centre from
# the die's centre in um, density
# The sync bus pass-through registers stand at the die's centre, so that the bus's input and
# output budgets each see half the die's width of wire. Left to the placer, both ranks went to
# the west edge, and the east outputs missed their budget by 0.55 ns. The carrier NCOs stand in
# the control band's west part, where release 2.2's placement had most of them. Once the memory
# test took its room in the control band, the placer moved all 260 NCO registers into the feeder
# band, whose cells then filled 59% of its rows after the tree against 54%, and the route after the
# tree left four gcell edges over the reserve there (run arauca_wfg-13).
set control_regions {
    sync_centre {u_sync.pass_first* u_sync.pass_second*} 0.0 0.5
    carrier_ncos {u_nco0.* u_nco1.* u_nco2.* u_nco3.*} -1025.0 0.5
}

# scan
# Chains 0 to 7 each run through one tile chain (tile k / 2, chain k % 2) and an eighth of
# the top's clk_core flops, and chain 8 holds the clk_apb flops. No chain ends on the first
# stage of a synchronizer.
set scan_chains 9
set scan_balanced 8
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}
set scan_swap {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_band 30.0
set scan_tail_exclude {*metastable*}
set scan_gate_cell sg13g2_and2_1
set scan_apb_clock clk_apb

# power grid
# Metal1 rails, vertical Metal4 straps that join them to horizontal Metal5 straps over the
# top's rows, Metal5 straps over each SRAM across its upright Metal4 supply pins, and
# TopMetal1 straps over the whole die, which cross all Metal5 straps, the tiles' supply pins
# among them, and are the top's own supply pins. The first strap's centre lies at its offset,
# less half its width, from the core's corner, and each net repeats at the pitch.
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}
set rail_width 0.44
set strap4_width 2.0
set strap4_pitch 70.0
set strap4_offset 20.0
# The Metal5 straps over the rows are 2 um wide. At 5 um they took a fifth of the Metal5
# tracks in the feeder band, where the global route ran short of horizontal tracks, and the
# drop stays a tenth of its share. The centres are those of the 5 um straps, so that the strap
# along the tile row's top edge still falls on the tiles and is left out: beside the edge it
# shut 19 of the tiles' Metal4 pins in.
set strap5_width 2.0
set strap5_pitch 50.0
set strap5_offset 13.5
set sram_strap_width 4.0
set sram_strap_pitch 40.0
set sram_strap_offset 12.0
set top_strap_width 6.0
set top_strap_pitch 100.0
set top_strap_offset 25.0

# spare cells
# The tile's mix, on a grid of about 340 x 150 um over the rows that the floorplan leaves free,
# at half the pitch in x above the south SRAM row, in the control band and round the north row,
# where the sequencer, the learner, the registers and the APB bridge stand and a fix is
# likeliest. A row of two-row clusters in the output strip serves the sample streams' port
# buffers. Thirty-six clusters give 7,185 um2, 2.3% of the cells at scan size (the plan,
# section Spare cells).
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
set spare_pitch {340.0 150.0}
set spare_dense_band {u_steer_ram {}}
set spare_below {u_tile0 u_tile3 2}
set spare_clock clk_core
set spare_clusters 36
# largest distance, centre to centre and along x and y, from a placed logic cell to a spare of
# each kind
set spare_reach 240

# global placement
set place_density 0.60
# The placer's own estimate of congestion takes the global route's layer adjustments below, so
# that it swells cells where the router will find too few horizontal tracks.
set place_by_route_adjustments 1

# resize
# Repair keeps the 5% of the core period that the release aims at (0.33 ns at the 150 MHz grade,
# 0.36 ns at 137.5 MHz), and about 0.1 ns more for what the detailed route and sign-off's own
# extraction take.
set setup_margin 0.45
# The SRAMs' input slew limit falls from 0.595 ns at the slow corner to 0.476 ns at the typical
# and 0.38 ns at the fast one, and a write data net runs to four pins across the width of an
# SRAM, so its routed wire slowed the edge past those limits (run arauca_wfg-08). Design rule
# repair keeps a fifth of each limit in hand.
set slew_margin 20

# The layout tool's extraction reads a long wire's slew at about half of what sign-off reads:
# the 1,706 um write data net of u_coef_ram1's A_DIN[6] and A_DIN[38] came out at 0.32 ns in the
# route stage and 0.598 ns at sign-off, over the SRAM's 0.595 ns (run arauca_wfg-10). Repair
# therefore cuts every net longer than 1,000 um while it is still placed, not routed.
set max_wire_length 1000

# The tiles' core resets need 1.36 ns of setup at their pins (their views), the most of any load
# of the core reset. Repair put them at the end of a chain of about twenty buffers that it built
# for the top's 3,300 reset pins, where they met the clock with 2 ps to spare (run arauca_wfg-10),
# so they get a branch of their own.
set branch_loads {u_tile*/rst_core_n}
set branch_buffer sg13g2_buf_16

# planned trees: name, source, buffers by level from the loads up (the last for every level above)
# Each reset domain gets a balanced tree under its synchronizer's scan bypass mux, with the
# tiles' branch buffer as one load of the core tree, and the scan enable one under its port
# buffer. The trees are under dont_touch, so their cells are sized for the limits here. The
# worst slew at slow was 0.38 ns, at the loads of the core reset's root net, which spans the die
# (2,550 um). With sg13g2_buf_8 above the leaves, the global route warned that switching
# neighbours could flip a second-level reset net, which repair may not mend. The scan enable
# has a shift period to settle (the plan, section Scan), so its leaves are the smallest buffers.
set planned_trees {
    reset_core u_rst_core_sync.released {sg13g2_buf_4 sg13g2_buf_16}
    reset_apb u_rst_apb_sync.released {sg13g2_buf_4 sg13g2_buf_16}
    scan_enable scan_en {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
}
set tree_fanout 8
# A group of loads spans 100 um at most, as a clock tree cluster does. The widest reset leaf
# without it, 117 by 197 um across the south SRAM row, was such a net for neighbours to flip.
set tree_cluster_diameter 100

# Shift mode lets the reset ports past their synchronizers, over the whole reset tree within one
# core period, which the layout mode does not time.
set setup_modes {shift}
# The scan enable settles within a shift period (the plan, section Scan).
set shift_settled_inputs scan_en

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no cluster of sinks is larger. The
# tiles' flops sit about 1.0 ns behind their clock pins, which the tiles' timing views give as
# their insertion delay, and the tree balances the top's registers and the SRAMs to them.
set cts_cluster_size 8
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew 0.3
# The clusters' own buffers are the smallest. At the workload a leaf of eight flops switches
# every cycle, and buf_2 spends about half the energy of the buf_4 that the tree builder chose,
# with the clock-pin slew still well inside the limit.
set cts_leaf_buffer sg13g2_buf_2
# A cluster of sinks spans 100 um at most. Wider ones took registers on both sides of an SRAM
# row on one leaf net, whose wire around the SRAM slowed the edge at the far registers to
# 222 ps at the typical corner, over the 150 ps limit.
set cts_cluster_diameter 100
# The SRAMs ask 0.26 to 0.37 ns of hold on their address, data and mask pins at the fast corner,
# more than a flop's clock-to-output, and the tree clocked them with their launching registers,
# so each such pin took delay cells (279 at first). Their clock pins hang two levels up the tree,
# about 0.15 ns earlier at the fast corner, which the write paths' setup margin allows and the
# read paths gain (run arauca_wfg-11).
set early_clock_pins {RM_* 2}

# Hold is repaired with 0.05 ns in hand, as in the tile. The repair's timing already takes the
# early edges that switching neighbours bring, as sign-off reads them, so a larger margin is
# paid twice. At 0.1 ns the repair on the routed wires added 1,657 hold buffers for endpoints
# that met hold and missed only the margin (run arauca_wfg-05).
set hold_margin 0.05

# power recovery on the global routes
# Cells on paths with more than 0.5 ns of setup slack are sized down. At the top that took
# 0.25 mW, mostly in the buffers and logic of paths that the routed repair then restores to its
# margin (run arauca_wfg-11).
set recover_margin 0.5

# global route
# Metal2 carries the cells' pin access, so the router keeps most of its tracks in reserve.
# Metal4 and Metal5 hold no pins and their straps are blockages already, so they keep 5%.
# Metal3 keeps 20%: the broadcast to the tiles runs east-west in the feeder band, where Metal3
# and Metal5 are the only horizontal layers, and at 30% the last edges over the reserve were
# Metal3's (run arauca_wfg-08). TopMetal1 keeps both of its tracks a gcell, which any
# adjustment would cut to one.
set layer_adjustments {Metal2 0.65 Metal3 0.20 Metal4 0.05 Metal5 0.05 TopMetal1 0.0}
# The clock tree routes from Metal3 up. Its upper levels carry the tree's non-default rule,
# which doubles the spacing, and the router counts such a wire as three Metal2 tracks. Beside a
# Metal4 strap, whose vias down to the rails take six of a gcell's fifteen Metal2 tracks, the
# reserve leaves three, so one tree wire and one other net put the gcell edge over it. Metal4
# and TopMetal1 have room for the tree's vertical runs.
set clock_layers {Metal3 TopMetal1}

# detailed route
# Where the south SRAM row's TopMetal1 tracks run out, the router takes nets through the row's
# gaps, over twice as long as their global routes, so timing is repaired again on the routed
# wires.
set routed_repair 1
# On the extracted wires the repair reads hold within a few picoseconds of sign-off, so it keeps
# only 0.02 ns in hand there. With the stage's margin it added 526 buffers for five endpoints
# that met hold and missed only the margin (run arauca_wfg-07).
set routed_hold_margin 0.02

# antennas
set diode_cell sg13g2_antennanp
set antenna_margin 10

# fill
# Plain fill only, because the kit's decap cells break the Metal1 spacing rule.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
