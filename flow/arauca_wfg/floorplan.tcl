# arauca_wfg floorplan: outline from the measured macros and bands, tiles and SRAMs by the data
# flow, halos, blockages and pins

source flow/common.tcl
source flow/arauca_wfg/macros.tcl

read_views
read_verilog $build_dir/synth.v
link_design $top
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# measured sizes
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
lassign $core_margin margin_x margin_y

set tile_masters [lsort -unique [lmap name $tiles { [macro_inst $name] getMaster }]]
if {[llength $tile_masters] != 1} {
    error "the tiles are not one block: $tile_masters"
}
set tile_width [um [$tile_masters getWidth]]
set tile_height [um [$tile_masters getHeight]]
set south_height [row_height $south_row]
set north_height [row_height [concat $north_west_row $north_east_row]]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set name [$master getName]
        if {[dict exists $scan_swap $name]} {
            set master [$db findMaster [dict get $scan_swap $name]]
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# outline
# The stack of bands sets the die's height, unless the tile row, with its least margins at
# both ends, is wider than 2.5 times that. With tiles of 580 um the stack is 1,100 um high and
# the die 2,750 um wide, against a tile row of 2,382 um, so the stack binds and the tile row
# is centred with 184 um of rows at each end. Rows that touch a tile are
# cut below, so the feeder band gets one row more. The north SRAM row stands against the
# core's north edge, since nothing is placed or reached beyond it.
#
# The tiles' and SRAMs' pin edges lie on edges of the global router's gcells. An edge inside a
# gcell leaves that gcell part of its tracks while every pin along the edge is reached through
# it, and the global route overflowed at each tile's corners (run arauca_wfg-08).
set tile_y [expr {[gcells_up [expr {$margin_y + [rows_up $output_strip] + $tile_height}]] - $tile_height}]
set strip [expr {$tile_y - $margin_y}]
set feeder [expr {[rows_up $feeder_band] + $row_height}]
set south_y [on_gcells [expr {$tile_y + $tile_height + $feeder}]]
set north_y [on_gcells [expr {$south_y + $south_height + $control_band}]]
set channel [expr {$site_width * round($tile_channel / $site_width)}]
if {$channel > $tile_channel_max} {
    error "tile channel $channel um over $tile_channel_max um"
}
set tile_row [expr {[llength $tiles] * $tile_width + ([llength $tiles] - 1) * $channel}]
set stack [expr {$north_y + $north_height + $margin_y}]
set die_height [rows_up [expr {max($stack, ($tile_row + 2 * $tile_edge_min) / $die_ratio)}]]
set die_width [expr {$die_ratio * $die_height}]
set centre [expr {$die_width / 2}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# tracks on the cells' pin grid
lassign $track_pitch pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch $top_metal1_pitch -y_offset 1.46 -y_pitch $top_metal1_pitch
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# tiles
# The row stands on the output strip. Tile origins lie on the site grid, so that the tiles'
# pins lie on the top's tracks.
set x [on_sites [expr {$centre - $tile_row / 2}]]
foreach name $tiles {
    place_block $name $x $tile_y
    set x [expr {$x + $tile_width + $channel}]
}

# south SRAM row
# It stands on the feeder band, with u_steer_ram at the centre and the coefficient SRAMs
# towards their tile pairs, as far as the gaps allow. Their pins all face the feeder band.
lassign $south_row west_name middle_name east_name
set middle_width [um [[[macro_inst $middle_name] getMaster] getWidth]]
set middle_x [on_gcells [expr {$centre - $middle_width / 2}]]
set west_x [on_gcells [expr {$middle_x - $south_gap - [um [[[macro_inst $west_name] getMaster] getWidth]]}]]
set east_x [on_gcells [expr {$middle_x + $middle_width + $south_gap}]]
place_block $west_name $west_x $south_y
place_block $middle_name $middle_x $south_y
place_block $east_name $east_x $south_y

# north SRAM row
# It stands on the control band, with its pins facing the band. The corridor between its two
# groups is centred and keeps the north pins.
set x [on_gcells [expr {$centre + $corridor / 2}]]
set corridor_east $x
foreach name $north_east_row {
    place_block $name $x $north_y
    set x [on_gcells [expr {$x + [um [[[macro_inst $name] getMaster] getWidth]] + 2 * $halo_other}]]
}
set x [on_gcells [expr {$centre - $corridor / 2}]]
set corridor_west $x
foreach name [lreverse $north_west_row] {
    set x [on_gcells [expr {$x - [um [[[macro_inst $name] getMaster] getWidth]]}]]
    place_block $name $x $north_y
    set x [expr {$x - 2 * $halo_other}]
}
if {$x + $halo_other < $margin_x} {
    error "the north row's west group runs off the die"
}

set control [expr {$north_y - $south_y - $south_height}]
puts [format "outline: die %.2f x %.2f um, tiles %.2f x %.2f um, channel %.2f um, strip %.2f um, feeder %.2f um, control %.2f um, north margin %.2f um" \
    $die_width $die_height $tile_width $tile_height $channel $strip [expr {$south_y - $tile_y - $tile_height}] \
    $control [expr {$die_height - $north_y - $north_height}]]

# halos and keep-outs
# Each SRAM keeps its halo clear of rows, and of cells by a hard blockage for the placer.
foreach name [concat $south_row $north_west_row $north_east_row] {
    cut_rows_under [halo_box $name]
    create_blockage -region [halo_box $name]
}

# Rows that touch a tile go, because their rails would lie on its edge. Row pieces narrower
# than a pair of Metal4 straps could miss a supply strap, so they go too: the tile channels
# and the sliver west of the north row. Soft blockages keep the gaps of the south row and
# their mouths in the feeder band for wires, while repair can still put buffers there.
foreach name $tiles {
    cut_rows_under [grown_box $name $tile_row_clearance]
}
drop_narrow_rows [expr {$strap4_pitch + $strap4_width}]
foreach {west east} [list $west_name $middle_name $middle_name $east_name] {
    set left [expr {[lindex [block_box $west] 2] + $halo_other}]
    set right [expr {[lindex [block_box $east] 0] - $halo_other}]
    create_blockage -region [list $left [expr {$tile_y + $tile_height}] \
        $right [expr {$south_y + $south_height + $halo_other}]] -soft
}

# density screen at u_steer_ram's south-east corner
lassign $steer_corner_screen screen_width screen_density
set screen_east [expr {[lindex [block_box $middle_name] 2] + $halo_other}]
create_blockage -region [list [on_gcells [expr {$screen_east - $screen_width}]] [expr {$tile_y + $tile_height}] \
    $screen_east [expr {$south_y - $halo_pin_side}]] -max_density $screen_density

# The rows beside and below the tile row serve only the sample streams' port buffers, which
# repair puts in later. Left open, they took over a thousand cells of the feeder band in
# global placement, whose wires then ran down the tile channels and along the feeder band.
set tile_row_west [lindex [block_box [lindex $tiles 0]] 0]
set tile_row_east [lindex [block_box [lindex $tiles end]] 2]
set tile_row_top [expr {$tile_y + $tile_height}]
create_blockage -region [list $margin_x $margin_y $tile_row_west $tile_row_top] -soft
create_blockage -region [list $tile_row_east $margin_y [expr {$die_width - $margin_x}] $tile_row_top] -soft
create_blockage -region [list $tile_row_west $margin_y $tile_row_east $tile_y] -soft

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box getDX]] * [um [$box getDY]]}]
}
puts [format "outline: cells %.0f um2 at scan size, %.1f%% of %.0f um2 of rows" \
    $cell_area [expr {100 * $cell_area / $row_area}] $row_area]

# pins
source flow/arauca_wfg/pins.tcl

write_stage floorplan
