# Placed database to DEF and netlists

read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)
write_verilog -remove_cells $::env(EXPORT_REMOVE_CELLS) $::env(EXPORT_NETLIST)

# The equivalence check compares the design with scan_en low, where the scan
# outputs carry nothing that the RTL defines, so its copy has none.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells $::env(EXPORT_REMOVE_CELLS) $::env(EXPORT_EQUIVALENCE_NETLIST)
