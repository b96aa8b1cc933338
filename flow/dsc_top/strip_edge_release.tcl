# The blockage along the west strip's east edge (strip_edge.tcl) taken out
# before filler placement, which moves no cell. It is the only hard placement
# blockage of the top; the spine's and the channels' are soft.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed == 0} {
  error "No blockage along the west strip's edge to take out"
}
puts "Blockage along the west strip's edge taken out: $removed boxes"
