# Tile pins
# Every pin sits on the north edge, which faces the spine once the tile is
# placed (the north row of tiles is mirrored).
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  lappend ports [get_full_name $port]
}
set_io_pin_constraint -region top:* -pin_names $ports
