# VSS loses its M9 pin shapes to M8, and with them the cover of its straps
# expect: FAIL supply_pins: VSS

set start [string first "LAYER M9" $lef_text [string first "PIN VSS" $lef_text]]
set lef_text [string replace $lef_text $start [expr {$start + 7}] "LAYER M8"]
