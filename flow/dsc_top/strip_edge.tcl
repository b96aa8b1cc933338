# Hard placement blockage along the west strip's east edge

# Every feeder register must end west of the tile array's west edge. The
# feeder regions, which end 1 um short of it, are taken out after global
# placement (regions_release.tcl), and then only this blockage keeps the
# legalizer of every later step from moving a register past the edge: no cell
# can straddle the edge, and the nearest free site east of it lies the
# blockage's width beyond it. In release 1.7's placements legalization moved
# registers near the edge by up to 5.4 um, and the blockage is twice as wide.
#
# The rows that cross the edge are those of the margins and the spine; the
# tile rows end at the tiles' halo. The tap cells in the band are fixed and
# stay, so the blockage is made of one box per row segment between them.
# Filler placement comes after the last step that moves cells, and the
# blockage is taken out before it (strip_edge_release.tcl), so the band's
# rows are filled like the rest of the core.
set block [ord::get_db_block]
set array_west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsc_tile"} {
    set west [[$inst getBBox] xMin]
    if {$array_west eq "" || $west < $array_west} {
      set array_west $west
    }
  }
}
if {$array_west eq ""} {
  error "No tile placed, so no edge for the west strip"
}
set band_west $array_west
set band_east [expr {$array_west + [ord::microns_to_dbu $::env(FEEDER_EDGE_KEEPOUT_UM)]}]

# fixed cells in the band, by the bottom of their row
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $band_west || [$box xMin] >= $band_east} {
    continue
  }
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

set boxes 0
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $band_west || [$box xMin] >= $band_east} {
    continue
  }
  incr rows
  set x [expr {max($band_west, [$box xMin])}]
  set end [expr {min($band_east, [$box xMax])}]
  set cells {}
  if {[dict exists $fixed [$box yMin]]} {
    set cells [lsort -integer -index 0 [dict get $fixed [$box yMin]]]
  }
  foreach cell $cells {
    lassign $cell left right
    if {$left > $x} {
      odb::dbBlockage_create $block $x [$box yMin] [expr {min($left, $end)}] [$box yMax]
      incr boxes
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < $end} {
    odb::dbBlockage_create $block $x [$box yMin] $end [$box yMax]
    incr boxes
  }
}
if {$boxes == 0} {
  error "No row crosses the west strip's edge at [ord::dbu_to_microns $band_west] um"
}
puts [format "Blockage along the west strip's edge: x %.3f to %.3f um, %d boxes in %d rows, %d tap cells left out" \
  [ord::dbu_to_microns $band_west] [ord::dbu_to_microns $band_east] $boxes $rows \
  [llength [concat {*}[dict values $fixed]]]]
