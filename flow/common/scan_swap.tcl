# Scan flop swap, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Registers that enable the gate of a generated clock stay plain flops.
# Shifted data would start and stop that clock in the middle of a shift.
set plain {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set gate [get_cells -of_objects $source]
    set enables [get_pins -of_objects $gate -filter "direction == input && is_clock == 0"]
    foreach cell [get_fanin -to $enables -flat -only_cells -startpoints_only] {
      if {[get_full_name $cell] ne ""} {
        lappend plain [get_full_name $cell]
      }
    }
  }
}

# flops
# ASAP7's scan flop (SDFH) has the same QN output as the plain one, so the
# function of every register stays as synthesized while scan_en is low.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]
      && [$inst getName] ni $plain} {
    lappend flops [list $inst SDFH${size}_${flavour}]
  }
}

foreach entry $flops {
  lassign $entry inst scan_name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}

# clock gate test enables
# Synthesis ties the test enable of the gates that it infers low. Each one
# goes to scan_en, so that every flop behind it shifts.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr retied
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

puts "Scan swap: [llength $flops] flops, [llength $plain] left plain ($plain), $retied clock gates on scan_en"
