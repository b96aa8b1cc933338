# Release layouts timed at a speed grade's period, one level and one grade a session

proc setting {name args} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {[llength $args] == 0} {
    puts "ERROR: $name is not set"
    exit 1
  }
  return [lindex $args 0]
}

set stage [setting DERIVATION_STAGE]
set grade [setting DERIVATION_GRADE]
set report_file [setting DERIVATION_REPORT]
set top_final [setting DERIVATION_TOP_FINAL build/flow/dsc_top/final]
set tile_final [setting DERIVATION_TILE_FINAL build/flow/dsc_tile/final]
set lib_dir [setting DERIVATION_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set list_slack [setting DERIVATION_LIST_SLACK 73]
if {$stage ni {flat tile}} {
  puts "ERROR: DERIVATION_STAGE is $stage, not flat or tile"
  exit 1
}
set work_dir [file dirname $report_file]
file mkdir $work_dir
file delete -force $report_file

# constraints of the grade
# The flow reads the grade's file and the level's functional constraints as
# one SDC, so the same file is written here.
proc grade_sdc {module} {
  set path $::work_dir/$module.func.$::grade.sdc
  set out [open $path w]
  foreach source [list constraints/grade_$::grade.sdc constraints/$module.func.sdc] {
    set in [open $source]
    puts $out [read $in]
    close $in
  }
  close $out
  return $path
}

# slow corner cells, every threshold voltage
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    set found [lsearch -all -inline -not $found *250407*]
    if {[llength $found] != 1} {
      puts "ERROR: expected one $group $vt SS library in $lib_dir, found [llength $found]"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}

# design and parasitics
# The tile is read from its database, so that its cells can be swapped, and
# the SLVT abstracts are added because the base never loads them.
set ::clock_tree_built 1
if {$stage eq "flat"} {
  foreach ram {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32} {
    read_liberty $lib_dir/$ram.lib
  }
  read_verilog $tile_final/dsc_tile.v
  read_verilog $top_final/dsc_top.v
  link_design dsc_top
  set tiles [get_cells -filter "ref_name == dsc_tile" *]
  if {[llength $tiles] != 8} {
    puts "ERROR: dsc_top holds [llength $tiles] dsc_tile instances, not 8"
    exit 1
  }
  read_spef $top_final/dsc_top.spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_final/dsc_tile.spef
  }
  set sdc [grade_sdc dsc_top]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  # Port loads set by the SDC are timed only once the SPEF is read again.
  read_spef $top_final/dsc_top.spef
} else {
  read_db $tile_final/dsc_tile.odb
  read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_spef $tile_final/dsc_tile.spef
  # The port budgets take their reference pin from the clock arrivals, so
  # the constraints are read again once the parasitics are in.
  set sdc [grade_sdc dsc_tile]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
set_cmd_units -time ps

set report [open $report_file w]
puts $report "DERIVATION stage=$stage grade=$grade period_ps=[format %.1f [get_property [get_clocks clk] period]] sdc=$sdc"
puts $report "INPUT top=$top_final tile=$tile_final"

# worst path and every endpoint under the listing slack
proc path_line {kind path} {
  format "%s slack_ps=%.1f from=%s to=%s" $kind [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
puts $report [path_line WORST [lindex $worst 0]]
set listed [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $list_slack -sort_by_slack]
puts $report "LISTED endpoints=[llength $listed] slack_max_ps=$list_slack"
foreach path $listed {
  puts $report [path_line ENDPOINT $path]
}

# ports, grouped by bus
# Each bus is timed from its inputs or to its outputs against its own
# budget, so the worst path of each gives that budget's margin.
set buses [dict create]
foreach port [all_inputs -no_clocks] {
  dict lappend buses "input [regsub {\[\d+\]$} [get_full_name $port] {}]" $port
}
foreach port [all_outputs] {
  dict lappend buses "output [regsub {\[\d+\]$} [get_full_name $port] {}]" $port
}
foreach key [lsort [dict keys $buses]] {
  lassign $key direction name
  set ports [dict get $buses $key]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $ports -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $report "PORT name=$name direction=$direction ports=[llength $ports] slack_ps=none"
  } else {
    puts $report [path_line "PORT name=$name direction=$direction ports=[llength $ports]" [lindex $paths 0]]
  }
}

# cells on the failing paths
# The worst path of each failing endpoint is walked, and its cells are
# counted once each by threshold voltage.
proc threshold {ref} {
  foreach {suffix vt} {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} {
    if {[string match *$suffix $ref]} {
      return $vt
    }
  }
  return other
}
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set cone [dict create]
foreach path $failing {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    dict set cone [get_full_name $cell] [get_property $cell ref_name]
  }
}
set by_vt [dict create RVT 0 LVT 0 SLVT 0 other 0]
set cone_area 0.0
foreach {name ref} $cone {
  dict incr by_vt [threshold $ref]
  set cone_area [expr {$cone_area + [get_property [lindex [get_lib_cells */$ref] 0] area]}]
}
puts $report [format "CONE endpoints=%d cells=%d area_um2=%.1f rvt=%d lvt=%d slvt=%d other=%d" [llength $failing] \
  [dict size $cone] $cone_area {*}[dict values $by_vt]]

# paths across the tile boundary, scan ports left out
if {$stage eq "flat"} {
  set into_tiles {}
  set out_of_tiles {}
  foreach pin [get_pins -of_objects $tiles] {
    if {[string match scan_* [get_property $pin lib_pin_name]]} {
      continue
    }
    switch [get_property $pin direction] {
      input { lappend into_tiles $pin }
      output { lappend out_of_tiles $pin }
    }
  }
  foreach {direction pins} [list into_tiles $into_tiles out_of_tiles $out_of_tiles] {
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $report "BOUNDARY direction=$direction slack_ps=none"
    } else {
      puts $report [path_line "BOUNDARY direction=$direction" [lindex $paths 0]]
    }
  }
}

# the tile_id straps seen from the top
# The top ties each tile's index, so no path through these pins should be timed.
if {$stage eq "flat"} {
  set straps [get_pins -of_objects $tiles -filter "name =~ tile_id*"]
  set drivers [dict create]
  foreach pin $straps {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict incr drivers [get_property [get_cells -of_objects $driver] ref_name]
    }
  }
  set through [find_timing_paths -through $straps -path_delay max -group_path_count 1]
  set driver_text [join [lmap {ref count} $drivers {string cat $ref=$count}] ,]
  puts $report "STRAPS pins=[llength $straps] drivers=[expr {$driver_text eq "" ? "none" : $driver_text}] timed_paths=[llength $through]"
}

# Vt step trials on the tile
# The flow's own step runs on the tile under the layout's don't-use list,
# once for each margin, and each trial is taken back by restoring every
# cell's master. A swap's gain is the worst slack through its cell or the
# drivers of its inputs with the swap, less that with the cell's old master
# and every other swap kept. The drivers count because a smaller cell off the
# late path only speeds up the net that it loads.
set margins [setting DERIVATION_VT_MARGINS {}]
if {$stage eq "tile" && [llength $margins] > 0} {
  set ::env(VT_STEP_CELLS) *_ASAP7_75t_SL
  set ::env(DONT_USE_CELLS) [concat [setting DERIVATION_DONT_USE] $::env(VT_STEP_CELLS)]
  set_dont_use $::env(DONT_USE_CELLS)
  source flow/common/vt_step.tcl
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  proc worst_through {cell} {
    set pins [get_pins -of_objects $cell -filter "is_register_clock == 0"]
    foreach input [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"] {
      set net [get_nets -quiet -of_objects $input]
      if {$net ne ""} {
        lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      }
    }
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      return none
    }
    return [get_property [lindex $paths 0] slack]
  }
  foreach margin $margins {
    set ::env(VT_STEP_MARGIN) $margin
    set ::env(VT_STEP_CAP) [setting DERIVATION_VT_CAP 5]
    set outcome ok
    if {[catch {vt_step margin$margin} message]} {
      set outcome [string map {" " _} $message]
    }
    set swaps {}
    set instances 0
    foreach inst [$block getInsts] {
      incr instances
      if {![dict exists $masters [$inst getName]]} {
        puts "ERROR: the Vt step at $margin ps added [$inst getName]"
        exit 1
      }
      set before [dict get $masters [$inst getName]]
      if {[$inst getMaster] ne $before} {
        lappend swaps [list $inst $before [$inst getMaster]]
      }
    }
    if {$instances != [dict size $masters]} {
      puts "ERROR: the Vt step at $margin ps left $instances of [dict size $masters] instances"
      exit 1
    }
    set after [find_timing_paths -path_delay max -group_path_count 1]
    set still_failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    lassign [vt_step_cells] cells slvt
    puts $report [format "VT margin_ps=%s outcome=%s swaps=%d cells=%d slvt=%d worst_after_ps=%.1f failing_after=%d" \
      $margin $outcome [llength $swaps] $cells $slvt [get_property [lindex $after 0] slack] $still_failing]
    # The step keeps its SLVT cells from later repairs; the trial is taken
    # back, so they are let go.
    foreach swap $swaps {
      [lindex $swap 0] setDoNotTouch 0
    }
    foreach swap $swaps {
      lassign $swap inst before now
      set cell [get_cells [$inst getName]]
      set with [worst_through $cell]
      $inst swapMaster $before
      set without [worst_through $cell]
      $inst swapMaster $now
      set gain [expr {$with eq "none" || $without eq "none" ? "none" : [format %.1f [expr {$with - $without}]]}]
      puts $report [format "SWAP margin_ps=%s cell=%s from=%s to=%s slack_ps=%s gain_ps=%s" $margin \
        [get_full_name $cell] [$before getName] [$now getName] \
        [expr {$with eq "none" ? "none" : [format %.1f $with]}] $gain]
    }
    foreach swap $swaps {
      [lindex $swap 0] swapMaster [lindex $swap 1]
    }
    set back [find_timing_paths -path_delay max -group_path_count 1]
    puts $report [format "VT_UNDONE margin_ps=%s worst_ps=%.1f" $margin [get_property [lindex $back 0] slack]]
  }
}

# tile_id path in full, for reading
if {$stage eq "tile"} {
  report_checks -from [get_ports tile_id*] -path_delay max -format full_clock_expanded -digits 1
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1

puts $report "END"
close $report
exit 0
