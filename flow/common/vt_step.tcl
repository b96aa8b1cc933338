# Vt step: SLVT on the paths that miss, and nowhere else
#
# A level that loads the SLVT cells keeps them from every other step of the
# layout (VT_STEP_CELLS in DONT_USE_CELLS). This step follows setup repair
# and lets them in for a repair that only swaps cells for others of the
# same footprint and pins at another threshold, on the endpoints still under
# VT_STEP_MARGIN ps of setup slack. It then shuts them out again, keeps its SLVT cells from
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

# SLVT cells that no other entry of the don't-use list names: the step
# lifts the SLVT entry alone.
proc vt_step_allowed {} {
  set refused {}
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ne $::env(VT_STEP_CELLS)} {
      foreach cell [get_lib_cells -quiet */$pattern] {
        dict set refused [get_name $cell] 1
      }
    }
  }
  set allowed {}
  foreach cell [get_lib_cells */$::env(VT_STEP_CELLS)] {
    if {![dict exists $refused [get_name $cell]]} {
      lappend allowed $cell
    }
  }
  return $allowed
}

proc vt_step {name} {
  source $::env(VT_REPAIR_TCL)
  set cap $::env(VT_STEP_CAP)
  set slvt_cells [vt_step_allowed]
  lassign [vt_step_cells] cells before
  puts "Vt step $name: setup slack [vt_step_slack] ps before, $before of $cells cells in SLVT"
  unset_dont_use $slvt_cells
  vt_repair $::env(VT_STEP_MARGIN)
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
