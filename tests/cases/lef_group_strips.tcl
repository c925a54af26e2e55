# One obstruction over both free tracks of a group, 0.096 um wide, which needs the wide spacing of 0.072 um
# expect: FAIL m7_reserved

proc group_strip {line} {
  lassign [regexp -all -inline {\S+} $line] keyword x0 y0 x1 y1
  set offset [expr {round($x0 * 1000) % 192}]
  if {$offset == 64} {
    return ""
  }
  if {$offset == 0} {
    set x1 [format %.3f [expr {$x0 + 0.096}]]
  }
  return "\n     RECT  $x0 $y0 $x1 $y1 ;"
}
regexp {\n\s*LAYER M7 ;((?:\n\s*RECT[^\n]*)*)} $lef_text -> strips
set merged ""
foreach line [lrange [split $strips "\n"] 1 end] {
  append merged [group_strip $line]
}
set lef_text [string map [list $strips $merged] $lef_text]
