# Tile and SRAM placement

source [file dirname [info script]]/columns.tcl

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsc_tile"} {
    lappend tiles $inst
  }
}
lassign [sram_columns $block] outer_column inner_column

proc width {inst} { return [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
proc height {inst} { return [ord::dbu_to_microns [[$inst getMaster] getHeight]] }

# tiles
# Tiles are placed by their index, west to east, south row first. The north
# row is mirrored about the x axis, so its pins face the spine too. The
# array's box is fixed: its width left over by the tiles goes to the three
# channels, on whole sites, and its height to the margins of the two rows, so
# that the spine stays where the feeder regions expect it.
set tile_width [width [lindex $tiles 0]]
set tile_height [height [lindex $tiles 0]]
lassign $::env(TILE_ARRAY_UM) array_width array_height
set channel [expr {floor(($array_width - 4 * $tile_width) / 3 / 0.054) * 0.054}]
set array_west [expr {$die_width - $::env(EAST_MARGIN_UM) - $array_width}]
set south_row [expr {$::env(SOUTH_MARGIN_UM) + ($array_height - 2 * $tile_height - $::env(SPINE_UM)) / 2}]
set north_row [expr {$south_row + $tile_height + $::env(SPINE_UM)}]
puts [format "Tile array: channels %.3f um, spine %.2f um, rows at %.2f and %.2f um" \
  $channel $::env(SPINE_UM) $south_row $north_row]
foreach tile $tiles {
  regexp {gen_tile\\?\[(\d+)\\?\]} [$tile getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$array_west + $column * ($tile_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$tile getName] -location [list $x $south_row] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list $x $north_row] -orientation MX
  }
}

# SRAM columns
# Mirrored about the y axis, so that their pins face east.
set spine_middle [expr {$north_row - $::env(SPINE_UM) / 2.0}]
set outer_x $::env(TOP_MARGIN_UM)
set inner_x [expr {$outer_x + [column_width $outer_column] + $::env(SRAM_CHANNEL_UM)}]

proc stack {column x bottom} {
  set y $bottom
  foreach sram $column {
    set y [expr {ceil($y / 0.54) * 0.54}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MY
    set y [expr {$y + [height $sram] + $::env(SRAM_GAP_UM)}]
  }
}

set outer_height 0
foreach sram $outer_column {
  set outer_height [expr {$outer_height + [height $sram] + $::env(SRAM_GAP_UM)}]
}
stack $outer_column $outer_x [expr {$spine_middle - $outer_height / 2.0}]

# The candidate FIFO sits at the spine's height, the group bounds above it.
set fifo_height 0
foreach sram $inner_column {
  if {[string match u_mask_merge.* [$sram getName]]} {
    set fifo_height [expr {$fifo_height + [height $sram] + $::env(SRAM_GAP_UM)}]
  }
}
stack $inner_column $inner_x [expr {$spine_middle - $fifo_height / 2.0}]

# spine and channels
# Logic stays out of the spine and the channels between the tiles, whose
# tracks the tile bus and the masks need. The blockages are soft, so repair
# can still put repeaters there.
set spine_south [expr {$south_row + $tile_height}]
set array_east [expr {$array_west + 4 * $tile_width + 3 * $channel}]
set keep_outs [list [list $array_west $spine_south $array_east $north_row]]
for {set column 1} {$column < 4} {incr column} {
  set x [expr {$array_west + $column * $tile_width + ($column - 1) * $channel}]
  lappend keep_outs [list $x $south_row [expr {$x + $channel}] [expr {$north_row + $tile_height}]]
}
foreach area $keep_outs {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $area {ord::microns_to_dbu $value}]]
  $blockage setSoft
}
