# Scan chain stitching by location, after the first global placement

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Order the flops along a snake through horizontal bands, so each chain
# covers one compact region and its links stay short.
set band [expr {[ord::microns_to_dbu $::env(SCAN_BAND_UM)]}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $entry 2]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

set count [llength $ordered]
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [expr {$count * $chain / $chains}]
  set end [expr {$count * ($chain + 1) / $chains}]
  set index [expr {$first_port + $chain}]
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst [lrange $ordered $start [expr {$end - 1}]] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The scan output is tied low in the RTL until the chain reaches it.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts "Scan chain $index: [expr {$end - $start}] flops"
}
