# Placed netlist for the equivalence checker

source flow/config.tcl
set previous 7_scan
source flow/load.tcl

# The scan outputs are compared in no mode, since the RTL ties them low, so this copy of the netlist leaves them out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $tap_cell] $::env(EQUIV_NETLIST)
