# Top power grid, rails on M1 and M2 and straps up to M9, supply pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name top -pins M9

# rails
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins

# straps
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
# The M8 pairs are centred on the core's height, so that neither edge of the
# core lies more than half a pitch from a pair, whatever the tile's size.
set core_height [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dy]]
set m8_pairs [expr {int(($core_height - 4.8) / 21.6) + 1}]
set m8_offset [expr {0.004 * round(($core_height - ($m8_pairs - 1) * 21.6 - 4.8) / 2 / 0.004)}]
add_pdn_stripe -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset $m8_offset
add_pdn_stripe -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# Vias from M6 to M7 and from M8 to M9 get a wider cut pitch than pdngen's
# own, which breaks the kit's via spacing rules on these layers.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# macros
# The tiles' supply pins on M6 join the M7 straps that cross them, and the
# SRAMs' pins on M4 join the M5 straps.
set tile_masters {}
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "dsc_tile"} {
    lappend tile_masters [$master getName]
  } else {
    lappend sram_masters [$master getName]
  }
}

define_pdn_grid -name tiles -macro -cells [lsort -unique $tile_masters] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name srams -macro -cells [lsort -unique $sram_masters] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
