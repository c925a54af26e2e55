# Two neighbouring bits of a scatter stage register swapped, each still within a row of its slot
# expect: FAIL bit_order

set low [$block findInst {u_scatter.bank\[0\].stage2_value\[7\]$_DFF_P_}]
set high [$block findInst {u_scatter.bank\[0\].stage2_value\[8\]$_DFF_P_}]
lassign [$low getLocation] x0 y0
lassign [$high getLocation] x1 y1
$low setPlacementStatus PLACED
$high setPlacementStatus PLACED
$low setLocation $x1 $y1
$high setLocation $x0 $y0
