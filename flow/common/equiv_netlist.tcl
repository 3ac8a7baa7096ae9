# Netlist for equivalence

source $::env(FLOW_COMMON)/open.tcl

# Take off the scan outputs, which the RTL ties low
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match "[setting SCAN_OUT]*" [$port getName]]} { odb::dbBTerm_destroy $port }
}

write_verilog -remove_cells [setting NETLIST_DROP] [setting STAGE_OUT]
