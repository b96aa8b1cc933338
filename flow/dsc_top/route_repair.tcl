# Drivers of the tiles' scan enables after global routing

# The flow's repair after global routing leaves scan_en alone, since the
# functional constraints hold it at 0, and a BUFx2 of its tree then drove two
# tiles' scan_en pins at 0.3125 ns over the routed wire, against their 0.2943
# ns limit. A repair of the whole design with the case lifted here rebuffered
# over a thousand nets and cost 71 ps of setup, so only the buffers that drive
# a tile's scan_en pin are sized up, and their nets routed again.
set block [ord::get_db_block]
set resized 0
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsc_tile"} {
    continue
  }
  set net [[$inst findITerm scan_en] getNet]
  foreach pin [$net getITerms] {
    set driver [$pin getInst]
    if {![$pin isOutputSignal] || ![string match BUFx* [[$driver getMaster] getName]]} {
      continue
    }
    if {[[$driver getMaster] getName] ne "BUFx6f_ASAP7_75t_R"} {
      replace_cell [get_cells [$driver getName]] BUFx6f_ASAP7_75t_R
      incr resized
    }
  }
}
detailed_placement
global_route -end_incremental
puts "Scan enable drivers of the tiles sized up: $resized"
write_guides $::env(RESULTS_DIR)/route.guide
