# Top pins

set block [ord::get_db_block]
set array_west ""
set array_east ""
set array_south ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsc_tile"} {
    continue
  }
  set box [$inst getBBox]
  foreach {name value} [list array_west [$box xMin] array_east [$box xMax] array_south [$box yMin]] {
    set current [set $name]
    if {$current eq "" || ($name eq "array_east" ? $value > $current : $value < $current)} {
      set $name $value
    }
  }
}
set array_west [ord::dbu_to_microns $array_west]
set array_east [ord::dbu_to_microns $array_east]
set array_south [ord::dbu_to_microns $array_south]
set array_middle [expr {($array_west + $array_east) / 2}]

proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}

# Rays and triangles come in on the west edge, next to their loaders.
set_io_pin_constraint -region left:* -pin_names [concat [port_names ray_*] [port_names tri_*]]

# Candidates leave on the east edge at the end of the south margin.
set_io_pin_constraint -region right:0-$array_south -pin_names [port_names cand_*]

# The register interface, reset and scan ports enter on the north edge above
# the feeders, and the clock above the middle of the tile array.
set_io_pin_constraint -region top:0-$array_west \
  -pin_names [concat [port_names s_axi_*] [port_names scan_*] rst_n axi_phase]
set_io_pin_constraint -region top:[expr {$array_middle - 5}]-[expr {$array_middle + 5}] -pin_names clk
