# Feeder regions released after global placement

# The placer keeps every cell outside a group out of the group's box, at
# legalization too, so with the strip covered by regions the clock tree,
# repair and hold buffers would find no room beside the feeders. Once global
# placement has put each unit in its region, the groups are taken out, the
# output buffer's too. The counters and the register interface keep theirs,
# so the free area beside them stays free for a later change, and the bus
# register bank keeps its own, whose registers repair otherwise drew east out
# of the strip. From here on the hard blockage along the strip's east edge
# (strip_edge.tcl) keeps the feeder registers west of the tile array.
set block [ord::get_db_block]
foreach name {prism_walker frustum_culler tile_bus mask_merge group_loader output_buffer} {
  set group [$block findGroup $name]
  set region [$block findRegion $name]
  if {$group eq "NULL" || $region eq "NULL"} {
    error "No region $name to release"
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
puts "Feeder regions released: [llength [$block getRegions]] regions kept"

# clock gates
source [file dirname [info script]]/../common/clock_gates.tcl
