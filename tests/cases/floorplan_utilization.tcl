# The netlist grown by 4,000 flops, about 3 points of the core, after the outline was fixed
# stage: floorplan
# expect: FAIL utilization

set flop [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_L]
for {set i 0} {$i < 4000} {incr i} {
  odb::dbInst_create $block $flop added_flop_$i
}
