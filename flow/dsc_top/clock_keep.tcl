# Clock tree kept through the repair after global routing

# In release 1.4 the last step of that repair resized five clock buffers and
# added one, which estimated no change of skew but over the routed wires took
# 21.7 ps off the stall tree's branch. The tree's cells are held as built.
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
      lappend tree_cells [[$iterm getInst] getName]
    }
  }
}
if {[llength $tree_cells] == 0} {
  error "No clock tree cells to keep"
}
set_dont_touch [get_cells $tree_cells]
puts "Clock tree cells kept: [llength $tree_cells]"
