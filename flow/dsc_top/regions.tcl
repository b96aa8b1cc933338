# Regions of the bus register bank and of the output buffer

# Only registers join a group. Their logic, the clock buffers and the repair
# buffers join none, so each region is inclusive and sized to keep room for
# them at the given utilization of its registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [ord::microns_to_dbu 0.27]
set site [ord::microns_to_dbu 0.054]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]

proc register_group {block pattern} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {[llength $members] == 0} {
    error "No instance matches $pattern"
  }
  return [list $members $area]
}

proc add_region {block name members box} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %s: %d registers in %s um" $name [llength $members] \
    [lmap value $box {format %.2f [ord::dbu_to_microns $value]}]]
}

set array_west ""
set array_south ""
set spine_south ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsc_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {$array_west eq "" || [$box xMin] < $array_west} {
    set array_west [$box xMin]
  }
  if {$array_south eq "" || [$box yMin] < $array_south} {
    set array_south [$box yMin]
    set spine_south [$box yMax]
  }
}

# bus register bank
# The bank that drives the tile bus stands at the west end of the spine, so
# that the trunk starts at the spine and every wire to a tile runs east.
lassign [register_group $block {^u_tile_bus\.(data_q|kind_q|slot_q)}] members area
set spine_middle [expr {$spine_south + [ord::microns_to_dbu $::env(SPINE_UM)] / 2}]
set height [expr {2 * [ord::microns_to_dbu $::env(SPINE_UM)]}]
set south [expr {(($spine_middle - $height / 2 - [$core yMin]) / $row) * $row + [$core yMin]}]
set north [expr {$south + $height}]
set east [expr {$array_west - $halo}]
set west [expr {$east - int(ceil($area / $::env(BUS_BANK_UTILIZATION) / $height / $site)) * $site}]
add_region $block bus_bank $members [list $west $south $east $north]

# output buffer
# The output register, the buffer words and their pointers stand at the east
# end of the south margin, next to the cand_* pins, so that cand_ready
# reaches their enables over a short wire. The west and midway banks of the
# same unit belong along the margin and join no group.
#
# The corner beside the pins is left to the port buffers and the output
# multiplexers. With the region up to the core's edge they were pushed into
# the narrow east margin, whose vertical tracks then overflowed.
lassign [register_group $block {^u_cand_output\.(out_q|buffer|buf_wptr|buf_rptr|buf_used|cand_valid|popped)}] members area
set south [$core yMin]
set north [expr {(($array_south - $halo - $south) / $row) * $row + $south}]
set east [expr {[$core xMax] - int([ord::microns_to_dbu $::env(OUTPUT_PORT_ROOM_UM)] / $site) * $site}]
set west [expr {$east - int(ceil($area / $::env(OUTPUT_BUFFER_UTILIZATION) / ($north - $south) / $site)) * $site}]
add_region $block output_buffer $members [list $west $south $east $north]
