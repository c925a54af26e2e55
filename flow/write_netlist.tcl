# Netlist of a layout stage for the equivalence check and the gate-level simulations

source flow/config.tcl
read_db $results/$::env(NETLIST_STAGE).odb

# Tap and filler cells have no logic pins, and the equivalence checker and the simulator would have to be told to
# drop them. Fillers stand in the database from the final stage on.
set no_logic [list $tap_cell]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend no_logic [$master getName]
    }
  }
}
write_verilog -remove_cells $no_logic $::env(NETLIST_FILE)
