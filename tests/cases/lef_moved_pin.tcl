# One input pin 0.048 um north of its place in the layout
# expect: FAIL pins

set start [string first " RECT " $lef_text [string first "PIN in_valid" $lef_text]]
set end [string first ";" $lef_text $start]
lassign [string range $lef_text $start $end] keyword x0 y0 x1 y1
set moved " RECT  $x0 [format %.3f [expr {$y0 + 0.048}]] $x1 [format %.3f [expr {$y1 + 0.048}]] ;"
set lef_text [string replace $lef_text $start $end $moved]
