# An input stream bit moved to the north edge
# stage: floorplan
# expect: FAIL pins: 1 signal pins

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {in_data[7]} -layer M5 -location [list 60 [expr {double([$die yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]] -force_to_die_boundary
