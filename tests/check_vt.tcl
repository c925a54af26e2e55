# Threshold-voltage mix of the standard cells

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set slvt_share 0.25

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Fill, decap and tap cells are left out, as in the placed cell count of sign-off.
set cells 0
set by_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  switch -glob [$master getName] {
    *_SL { dict incr by_vt SLVT }
    *_L { dict incr by_vt LVT }
    *_R { dict incr by_vt RVT }
    default { dict incr by_vt other }
  }
}
set slvt [expr {[dict exists $by_vt SLVT] ? [dict get $by_vt SLVT] : 0}]
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
set ok [expr {$cells > 0 && $share <= $slvt_share}]
puts [format "%s slvt: %d SLVT of %d cells, %.2f %% (at most %.0f %%), by Vt: %s" [expr {$ok ? "PASS" : "FAIL"}] \
  $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share}] $by_vt]
exit [expr {$ok ? 0 : 1}]
