# One lane register bit released and moved 30 sites (1.62 um) east of its slot
# expect: FAIL slot_distance

set flop [$block findInst {u_sequencer.lane\[0\].u_lane.operand_a\[5\]$_DFF_P_}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x + 30 * $site}] $y
