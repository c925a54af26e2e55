# Timing repair given free use of SLVT, so that about a third of the cells end up in SLVT
# expect: FAIL slvt

set db [ord::get_db]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Cells that the flow holds as dont_touch (the scan enable's tree on the final database) keep their master.
  if {[$inst isDoNotTouch]} continue
  if {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE" && [string match *_L [$master getName]]} {
    lappend logic $inst
  }
}
set wanted [expr {int(0.3 * [llength [$block getInsts]])}]
foreach inst [lrange $logic 0 $wanted] {
  set faster [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {$faster ne "NULL"} {
    $inst swapMaster $faster
  }
}
