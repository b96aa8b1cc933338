# SRAM columns of the top
# The pyramid store and the ray staging SRAM take the outer column. The group
# bounds and the candidate FIFO take the inner one, next to the feeders and
# to mask merge at the west end of the spine.
proc sram_columns {block} {
  set outer {}
  set inner {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match u_prism_path.* $name] || [string match u_group_loader.u_staging.* $name]} {
      lappend outer $inst
    } else {
      lappend inner $inst
    }
  }
  return [list [lsort -dictionary $outer] [lsort -dictionary -decreasing $inner]]
}

proc column_width {column} {
  set width 0
  foreach inst $column {
    set width [expr {max($width, [ord::dbu_to_microns [[$inst getMaster] getWidth]])}]
  }
  return $width
}
