# Every buffer of the clock trees swapped for the weakest buffer of the kit
# expect: FAIL insertion

set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[string match clknet_* [[$output getNet] getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst swapMaster $weak
  }
}
