# Vt step: SLVT on the paths that miss, and nowhere else
#
# A level that loads the SLVT cells keeps them from every other step of the
# layout (DONT_USE_CELLS). This step follows setup repair and lets them in
# for a repair that may only change a cell's threshold voltage, which keeps
# its footprint and its pins, on the endpoints still under VT_STEP_MARGIN ps
# of setup slack. It then shuts them out again, keeps its SLVT cells from
# later repairs, and fails if the level's SLVT cells pass VT_STEP_CAP, a
# share of its cells without fill and taps.
#
# vt_step NAME: NAME labels the step's lines in the log.

proc vt_step_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] != "CORE"} {
      continue
    }
    set name [$master getName]
    if {[string match "TAPCELL*" $name] || [string match "DECAP*" $name] || [string match "FILLER*" $name]} {
      continue
    }
    incr cells
    if {[string match "*_ASAP7_75t_SL" $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc vt_step_slack {} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

proc vt_step {name} {
  set margin $::env(VT_STEP_MARGIN)
  set cap $::env(VT_STEP_CAP)
  set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
  lassign [vt_step_cells] cells before
  puts "Vt step $name: setup slack [vt_step_slack] ps before, $before of $cells cells in SLVT"
  unset_dont_use $slvt_cells
  # One pass of swaps over every failing path turned 5,455 cells of the
  # placed tile to other thresholds, 2,479 of them to SLVT. A few cells at a
  # time, each timed, took 326 swaps and 151 SLVT cells to the same margin.
  repair_timing -setup -setup_margin $margin -sequence vt_swap -few_cells
  set_dont_use $slvt_cells

  # Later repairs resized SLVT cells to the thresholds that they may use,
  # which took 157 SLVT cells of the placed tile down to 68 and its slack
  # from +34.5 ps to -2.1 ps. Flops and clock gates stay free, because the
  # scan chains are stitched again behind the tree.
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "*_ASAP7_75t_SL" $master] && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
      $inst setDoNotTouch 1
    }
  }
  lassign [vt_step_cells] cells after
  set share [expr {100.0 * $after / $cells}]
  puts "Vt step $name: setup slack [vt_step_slack] ps after, $after of $cells cells in SLVT ([format %.2f $share]%), [expr {$after - $before}] swapped"
  if {$share > $cap} {
    error "Vt step $name: SLVT share [format %.2f $share]% over the cap of $cap%"
  }
}
