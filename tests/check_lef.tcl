# Abstract of the engine against the final database it was written from

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set handle [open $::env(CHECK_LEF)]
set lef_text [read $handle]
close $handle

# A case of tests/cases changes the abstract's text before the checks.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Reserved M7 tracks of the specification
set m7_group 0.192
set m7_reserved 0.144
set supplies {VDD POWER VSS GROUND}

set failures 0
proc result {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Abstract
# Pins and obstructions by layer, in database units from the macro's origin
set macro ""
set size {}
set pins [dict create]
set uses [dict create]
set obstructions [dict create]
set section ""
set pin ""
set layer ""
set unread {}
foreach line [split $lef_text "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} continue
  switch -- [lindex $words 0] {
    MACRO {
      set macro [lindex $words 1]
    }
    SIZE {
      set size [list [dbu [lindex $words 1]] [dbu [lindex $words 3]]]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict set pins $pin {}
    }
    USE {
      if {$section eq "pin"} {
        dict set uses $pin [lindex $words 1]
      }
    }
    OBS {
      set section obs
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {[llength $words] != 6 || ![string is double -strict [lindex $words 1]]} {
        lappend unread $line
        continue
      }
      set rect [list [dbu [lindex $words 1]] [dbu [lindex $words 2]] [dbu [lindex $words 3]] [dbu [lindex $words 4]]]
      if {$section eq "pin"} {
        dict lappend pins $pin [list $layer {*}$rect]
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer $rect
      } else {
        lappend unread $line
      }
    }
    END {
      if {[llength $words] == 1 || [lindex $words 1] eq $pin} {
        set layer ""
      }
      if {[llength $words] == 2 && [lindex $words 1] eq $pin} {
        set section ""
      }
    }
    POLYGON - VIA {
      lappend unread $line
    }
  }
}
result [expr {[llength $unread] == 0}] lef_read "[llength $unread] geometry lines not read [lrange $unread 0 2]"
result [expr {$macro eq [$block getName]}] macro "macro '$macro' for block [$block getName]"
result [expr {$size eq [list [$die dx] [$die dy]]}] size \
  "abstract [um [lindex $size 0]] x [um [lindex $size 1]] um, die [um [$die dx]] x [um [$die dy]] um"

# Pins
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  set rects {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend rects [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  dict set layout_pins [string map {\\ {}} [$bterm getName]] [lsort $rects]
}
set differing {}
foreach name [lsort -unique [concat [dict keys $pins] [dict keys $layout_pins]]] {
  if {![dict exists $pins $name] || ![dict exists $layout_pins $name] \
      || [lsort [dict get $pins $name]] ne [dict get $layout_pins $name]} {
    lappend differing $name
  }
}
result [expr {[llength $differing] == 0}] pins \
  "[dict size $layout_pins] pins in the layout, [dict size $pins] in the abstract, [llength $differing] differ [lrange $differing 0 4]"

foreach {name use} $supplies {
  set straps 0
  if {[dict exists $pins $name]} {
    foreach rect [dict get $pins $name] {
      if {[lindex $rect 0] eq "M9"} {
        incr straps
      }
    }
  }
  set found [expr {[dict exists $uses $name] ? [dict get $uses $name] : "none"}]
  result [expr {$straps > 0 && $found eq $use}] supply_pins "$name: use $found, $straps M9 pin shapes"
}

# Reserved M7 tracks
# A track is open when no M7 obstruction or pin comes nearer its wire than the kit's spacing for the wider of the
# two, over the whole height.
set m7 [$tech findLayer M7]
set wire [$m7 getWidth]
set half [expr {$wire / 2}]
set group [dbu $m7_group]
set first [dbu $m7_reserved]
set m7_rects [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
dict for {name rects} $pins {
  foreach rect $rects {
    if {[lindex $rect 0] eq "M7"} {
      lappend m7_rects [lrange $rect 1 end]
    }
  }
}
set closed [dict create]
foreach rect $m7_rects {
  lassign $rect x0 y0 x1 y1
  set spacing [$m7 getSpacing [expr {max($wire, min($x1 - $x0, $y1 - $y0))}]]
  set low [expr {$x0 - $half - $spacing}]
  set high [expr {$x1 + $half + $spacing}]
  set track [expr {$first + $group * max(0, int(ceil(double($low - $first) / $group)))}]
  if {$track == $low} {
    incr track $group
  }
  for {} {$track < $high && $track < [$die dx]} {incr track $group} {
    if {![dict exists $closed $track]} {
      dict set closed $track [list {*}$rect $spacing]
    }
  }
}
set tracks [expr {([$die dx] - $first + $group - 1) / $group}]
set example ""
if {[dict size $closed] > 0} {
  set track [lindex [lsort -integer [dict keys $closed]] 0]
  lassign [dict get $closed $track] x0 y0 x1 y1 spacing
  set example "(track at [um $track] um: obstruction [um $x0] [um $y0] [um $x1] [um $y1] um, spacing [um $spacing] um)"
}
result [expr {$tracks > 0 && [dict size $closed] == 0}] m7_reserved \
  "[dict size $closed] of $tracks reserved M7 tracks closed $example"

# Layout metal under the abstract
# Every wire, via and strap shape of M7 to M9 must lie under the abstract's obstructions, or on M9 inside a pin of
# its own net. Shapes are looked up in buckets of 1 um.
set bucket $dbu
set index [dict create]
proc add_cover {layer net rect} {
  lassign $rect x0 y0 x1 y1
  for {set column [expr {$x0 / $::bucket}]} {$column <= $x1 / $::bucket} {incr column} {
    dict lappend ::index $layer,$net,$column $rect
  }
}
foreach layer {M7 M8 M9} {
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] {
      add_cover $layer "" $rect
    }
  }
}
foreach {name use} $supplies {
  if {[dict exists $pins $name]} {
    foreach rect [dict get $pins $name] {
      if {[lindex $rect 0] eq "M9"} {
        add_cover M9 $name [lrange $rect 1 end]
      }
    }
  }
}

# A shape is covered when, in every slab between the x edges of the rectangles over it, their y spans join up
# across it.
proc covered {layer net x0 y0 x1 y1} {
  set x0 [expr {$x0 - [$::die xMin]}]
  set x1 [expr {$x1 - [$::die xMin]}]
  set y0 [expr {$y0 - [$::die yMin]}]
  set y1 [expr {$y1 - [$::die yMin]}]
  set over {}
  foreach owner [list "" $net] {
    for {set column [expr {$x0 / $::bucket}]} {$column <= $x1 / $::bucket} {incr column} {
      if {![dict exists $::index $layer,$owner,$column]} continue
      foreach rect [dict get $::index $layer,$owner,$column] {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx0 <= $x0 && $ry0 <= $y0 && $rx1 >= $x1 && $ry1 >= $y1} {
          return 1
        }
        if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
          lappend over $rect
        }
      }
    }
  }
  set edges [list $x0 $x1]
  foreach rect $over {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {$left < $x0 || $right > $x1} continue
    set spans {}
    foreach rect $over {
      lassign $rect rx0 ry0 rx1 ry1
      if {$rx0 <= $left && $rx1 >= $right} {
        lappend spans [list $ry0 $ry1]
      }
    }
    set reach $y0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $reach} break
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$reach < $y1} {
      return 0
    }
  }
  return 1
}

set counted [dict create M7 0 M8 0 M9 0]
set uncovered [dict create M7 {} M8 {} M9 {}]
proc check_shape {layer net x0 y0 x1 y1} {
  if {![dict exists $::counted $layer]} return
  dict incr ::counted $layer
  set name [string map {\\ {}} [$net getName]]
  if {![covered $layer $name $x0 $y0 $x1 $y1]} {
    dict lappend ::uncovered $layer "$name [um $x0] [um $y0] [um $x1] [um $y1]"
  }
}
proc check_via {via x y net} {
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    check_shape $layer $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire_shapes [$net getWire]
  if {$wire_shapes ne "NULL"} {
    $iterator begin $wire_shapes
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        check_via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] $net
      } else {
        check_shape [[$shape getTechLayer] getName] $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        check_via $via $x $y $net
      } else {
        check_shape [[$box getTechLayer] getName] $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach layer {M7 M8 M9} {
  set missed [dict get $uncovered $layer]
  result [expr {[dict get $counted $layer] > 0 && [llength $missed] == 0}] [string tolower $layer]_cover \
    "[llength $missed] of [dict get $counted $layer] $layer shapes outside the abstract [lrange $missed 0 2]"
}

puts [expr {$failures ? "FAIL $failures items" : "PASS all items"}]
exit [expr {$failures ? 1 : 0}]
