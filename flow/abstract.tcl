# Abstract of the engine for the top, sourced by views.tcl with the final database loaded

# We start from the abstract that blocks every layer in use over the whole die, and then redraw M7 and M9.
# On M7 each free track gets a blockage of one wire width over the full height, so the reserved tracks and their
# spacing stay open for the fabric. On M9 only the supply pins remain, so the top's straps can land on them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set m9 [$tech findLayer M9]
set wire_width [$m7 getWidth]
set half [expr {$wire_width / 2}]
set group [expr {round($m7_group * $dbu)}]
set reserved [expr {round($m7_reserved_offset * $dbu)}]

proc um {value} {
  return [regsub {\.?0+$} [format %.3f [expr {double($value) / $::dbu}]] ""]
}

proc lef_rect {box} {
  lassign $box x0 y0 x1 y1
  set dx [$::die xMin]
  set dy [$::die yMin]
  return "     RECT  [um [expr {$x0 - $dx}]] [um [expr {$y0 - $dy}]] [um [expr {$x1 - $dx}]] [um [expr {$y1 - $dy}]] ;"
}

# Free tracks
set tracks [[$block findTrackGrid $m7] getGridX]
foreach x $tracks {
  if {($x - $reserved) % $group == 0} {
    error "abstract: the M7 track at [um $x] um is a reserved one"
  }
}

# Metal of M7 and M9
# Every cell and memory must stay below M7, since only the wires are redrawn.
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set geometry [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend geometry {*}[$mpin getGeometry]
    }
  }
  foreach box $geometry {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] >= [$m7 getRoutingLevel]} {
      error "abstract: [$master getName] has [[$box getTechLayer] getName] shapes"
    }
  }
}

set shapes [dict create $m7 {} $m9 {}]
proc add_via {layer_shapes via x y net} {
  upvar $layer_shapes shapes
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[dict exists $shapes $layer]} {
      dict lappend shapes $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $net]
    }
  }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        add_via shapes $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] $net
      } elseif {[dict exists $shapes [$shape getTechLayer]]} {
        dict lappend shapes [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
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
        add_via shapes $via $x $y $net
      } elseif {[dict exists $shapes [$box getTechLayer]]} {
        dict lappend shapes [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net]
      }
    }
  }
}

# M7 blockages
# A shape off the free tracks keeps a blockage of its own, and the script stops if it comes nearer a reserved
# track than the kit's spacing, because no abstract could then leave that track open.
set strips {}
foreach x $tracks {
  dict set strips [expr {$x - $half}] 1
  lappend m7_rects [list [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]]
}
set off_track 0
foreach item [dict get $shapes $m7] {
  lassign $item x0 y0 x1 y1
  if {[dict exists $strips $x0] && $x1 - $x0 <= $wire_width} continue
  incr off_track
  lappend m7_rects [list $x0 $y0 $x1 $y1]
  set clearance [expr {$half + [$m7 getSpacing [expr {min($x1 - $x0, $y1 - $y0)}]]}]
  set first [expr {$reserved + $group * int(ceil(double($x0 - $clearance - $reserved) / $group))}]
  if {$first < $x1 + $clearance} {
    error "abstract: an M7 shape at [um $x0] [um $y0] um is nearer than the spacing to the reserved track at [um $first] um"
  }
}

# M9 blockages
# Supply straps inside their own pins need none.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m9} {
        dict lappend pin_boxes [$bterm getNet] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set m9_rects {}
foreach item [dict get $shapes $m9] {
  lassign $item x0 y0 x1 y1 net
  set inside 0
  if {[dict exists $pin_boxes $net]} {
    foreach pin [dict get $pin_boxes $net] {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
        set inside 1
        break
      }
    }
  }
  if {!$inside} {
    lappend m9_rects [list $x0 $y0 $x1 $y1]
  }
}

# Abstract
set lef_file $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file.blocked
set handle [open $lef_file.blocked]
set lines [split [read $handle] "\n"]
close $handle
file delete $lef_file.blocked

set output {}
set m7_written 0
set layer ""
set in_obstructions 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set layer ""
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer eq "M7"} {
      set m7_written 1
      lappend output $line
      foreach rect $m7_rects {
        lappend output [lef_rect $rect]
      }
      continue
    }
    if {$layer eq "M9"} {
      if {[llength $m9_rects] > 0} {
        lappend output $line
      }
      foreach rect $m9_rects {
        lappend output [lef_rect $rect]
      }
      continue
    }
  } elseif {$in_obstructions && $layer in {M7 M9}} {
    continue
  }
  lappend output $line
}
if {!$m7_written} {
  error "abstract: the blocked abstract has no M7 obstruction to redraw"
}
set handle [open $lef_file w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "abstract: [llength $tracks] M7 track blockages, $off_track M7 shapes off the tracks,\
  [llength [dict get $shapes $m7]] M7 shapes, [llength $m9_rects] M9 blockages outside the supply pins"
