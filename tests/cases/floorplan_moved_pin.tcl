# Bit 7 of the input stream one M6 track north of its planned place
# stage: floorplan
# expect: FAIL pin_plan: 642 of 643 ports

set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm {in_data[7]}] getBPins] 0] getBoxes] 0]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron] + 0.064}]
place_pin -pin_name {in_data[7]} -layer M6 -location [list 0 $y] -force_to_die_boundary
