# Top size from the tile and SRAM views

# The tiles stand in two rows of four on the east, with the spine between the
# rows and the candidate margin south of them. The array's box is fixed, so the
# die keeps its size when the tile changes. The SRAMs stand in two columns
# on the west, with the feeders between the columns and the tiles.
source [file dirname [info script]]/columns.tcl

# The flow's floorplan step repairs setup without a don't-use list.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster dsc_tile]
set tile_width [ord::dbu_to_microns [$master getWidth]]
set tile_height [ord::dbu_to_microns [$master getHeight]]
lassign [sram_columns $block] outer inner

set margin $::env(TOP_MARGIN_UM)
lassign $::env(TILE_ARRAY_UM) array_width array_height
if {4 * $tile_width > $array_width || 2 * $tile_height + $::env(SPINE_UM) > $array_height} {
  error [format "Tiles of %.2f x %.2f um do not fit the array of %.2f x %.2f um" \
    $tile_width $tile_height $array_width $array_height]
}
set west_width [expr {[column_width $outer] + $::env(SRAM_CHANNEL_UM) + [column_width $inner] + $::env(FEEDER_UM)}]
set width [expr {$margin + $west_width + $array_width + $::env(EAST_MARGIN_UM)}]
set height [expr {$::env(SOUTH_MARGIN_UM) + $array_height + $::env(NORTH_MARGIN_UM)}]

# whole sites and row pairs
set width [expr {ceil($width / 0.054) * 0.054}]
set height [expr {ceil($height / 0.54) * 0.54}]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Top size: %.2f x %.2f um, tile array %.2f x %.2f um, west strip %.2f um" \
  $width $height $array_width $array_height $west_width]
