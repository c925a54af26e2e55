# The kernel table turned to R90, as in the first plan
# stage: floorplan
# expect: FAIL orientation: u_kernel_table.u_macro

set table [[ord::get_db_block] findInst u_kernel_table.u_macro]
$table setPlacementStatus PLACED
$table setOrient R90
