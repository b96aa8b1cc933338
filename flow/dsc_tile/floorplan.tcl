# Tile size from the synthesized netlist

# The flow's floorplan step repairs setup without a don't-use list.
set_dont_use $::env(DONT_USE_CELLS)

# The scan swap comes later in this step, so its growth is counted here from
# the scan twin of each flop. The clock tree, repair and taps then add about
# 16% on ASAP7, and the routed tile is to be 58% full.
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set area 0
set scan_growth 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $cell_area}]
  if {[regsub {^DFFHQN(x[0-9])_} [$master getName] {SDFH\1_} scan_name]} {
    set scan [$db findMaster $scan_name]
    set scan_area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $cell_area}]
  }
}
set routed_area [expr {($area + $scan_growth) * $::env(TILE_LATE_GROWTH)}]
# The core is set in the flow's settings from the routed cell area of an
# earlier layout, so it does not follow small changes of the netlist. The
# estimate above is printed beside it.
lassign $::env(TILE_CORE_UM) width height
set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "Tile size: cells %.1f um2, scan %+.1f um2, core %.3f x %.2f um, %.1f%% of it for the estimate" \
  $area $scan_growth $width $height [expr {100.0 * $routed_area / ($width * $height)}]]
