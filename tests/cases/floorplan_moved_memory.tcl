# The basis ring two rows further north, as a netlist change would have put it
# stage: floorplan
# expect: FAIL memory_place: u_basis.u_macro

set basis [[ord::get_db_block] findInst u_basis.u_macro]
set box [$basis getBBox]
$basis setPlacementStatus PLACED
$basis setLocation [$box xMin] [expr {[$box yMin] + 2160}]
$basis setPlacementStatus FIRM
