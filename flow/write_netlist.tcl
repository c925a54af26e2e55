# Netlist of a placed stage for the equivalence check

source flow/config.tcl
read_db $results/$::env(NETLIST_STAGE).odb

# Tap cells have no logic pins, and the equivalence checker would have to be told to drop them.
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST_FILE)
