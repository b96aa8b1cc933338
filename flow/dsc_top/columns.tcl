# SRAM columns of the top
# The pyramid store and the ray staging SRAM take the outer column, the store
# halves at the bottom. The group bounds and the candidate FIFO take the inner
# one, next to the feeders and to mask merge at the west end of the spine.
# Instances are ordered by name, because the database's own objects sort by
# their address, which changes from run to run.
proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

proc sram_columns {block} {
  set store {}
  set staging {}
  set inner {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match u_prism_path.* $name]} {
      lappend store $inst
    } elseif {[string match u_group_loader.u_staging.* $name]} {
      lappend staging $inst
    } else {
      lappend inner $inst
    }
  }
  set outer [concat [lsort -command compare_names $store] $staging]
  return [list $outer [lsort -command compare_names -decreasing $inner]]
}

proc column_width {column} {
  set width 0
  foreach inst $column {
    set width [expr {max($width, [ord::dbu_to_microns [[$inst getMaster] getWidth]])}]
  }
  return $width
}
