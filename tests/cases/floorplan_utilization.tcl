# The netlist grown by 2,000 flops after the outline was fixed
# stage: floorplan
# expect: FAIL utilization

set flop [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_L]
for {set i 0} {$i < 2000} {incr i} {
  odb::dbInst_create $block $flop added_flop_$i
}
