# Routing trial of a small top: two copies of the abstract, one above the other, crossed on the reserved M7 tracks

# Every reserved track gets a net from a pin on the south edge to one on the north edge, and the router may use
# every M7 track of the kit, so only the abstract keeps the nets on the reserved ones. M9 straps run over the
# engines' supply pins, the way the chip's grid will land on them.
source flow/config.tcl
set trial $::env(TRIAL_DIR)
file mkdir $trial
read_lef $tech_lef
read_lef $::env(ABSTRACT_LEF)

set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
set width [$master getWidth]
set height [$master getHeight]

# Outline
# A 2.16 um margin north and south holds the pins. The copies cannot abut, because the M5 pins on the north edge
# of the south copy would touch those on the south edge of the north copy, so a channel of the same height
# separates them.
set margin [expr {round(2.16 * $dbu)}]
set channel $margin
set die_height [expr {2 * $height + 2 * $margin + $channel}]
set copies [list u_engine_south $margin u_engine_north [expr {$margin + $height + $channel}]]
set cross_low $margin
set cross_high [expr {$die_height - $margin}]

# Crossing nets
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set pin_length [expr {4 * [$m7 getPitch]}]
set group [expr {round($m7_group * $dbu)}]
set crossing {}
for {set x [expr {round($m7_reserved_offset * $dbu)}]} {$x < $width} {incr x $group} {
  lappend crossing $x
}

# Supply straps over the M9 pins
set straps {}
foreach net {VDD VSS} {
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list $net [$box xMin] [$box xMax]]
      }
    }
  }
}

# Top as DEF
set def $trial/top.def
set handle [open $def w]
puts $handle "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN xcq_top ;\nUNITS DISTANCE MICRONS $dbu ;"
puts $handle "DIEAREA ( 0 0 ) ( $width $die_height ) ;"
puts $handle "COMPONENTS [expr {[llength $copies] / 2}] ;"
foreach {name y} $copies {
  puts $handle "- $name $design + FIXED ( 0 $y ) N ;"
}
puts $handle "END COMPONENTS"
puts $handle "PINS [expr {2 * [llength $crossing] + 2}] ;"
set index 0
foreach x $crossing {
  puts $handle "- cross_south\[$index\] + NET cross\[$index\] + DIRECTION INPUT + USE SIGNAL\
    + LAYER M7 ( -$half 0 ) ( $half $pin_length ) + PLACED ( $x 0 ) N ;"
  puts $handle "- cross_north\[$index\] + NET cross\[$index\] + DIRECTION OUTPUT + USE SIGNAL\
    + LAYER M7 ( -$half -$pin_length ) ( $half 0 ) + PLACED ( $x $die_height ) N ;"
  incr index
}
foreach {net use} {VDD POWER VSS GROUND} {
  set strap [lsearch -inline -index 0 $straps $net]
  set strap_half [expr {([lindex $strap 2] - [lindex $strap 1]) / 2}]
  puts $handle "- $net + NET $net + SPECIAL + DIRECTION INOUT + USE $use\
    + LAYER M9 ( -$strap_half 0 ) ( $strap_half $margin ) + FIXED ( [expr {[lindex $strap 1] + $strap_half}] 0 ) N ;"
}
puts $handle "END PINS"
puts $handle "SPECIALNETS 2 ;"
foreach {net use} {VDD POWER VSS GROUND} {
  set routes {}
  foreach strap $straps {
    lassign $strap strap_net x0 x1
    if {$strap_net ne $net} continue
    set center [expr {($x0 + $x1) / 2}]
    lappend routes "[expr {[llength $routes] ? "NEW" : "+ ROUTED"}] M9 [expr {$x1 - $x0}] + SHAPE STRIPE ( $center 0 ) ( $center $die_height )"
  }
  puts $handle "- $net ( * $net )\n  [join $routes "\n  "]\n  + USE $use ;"
}
puts $handle "END SPECIALNETS"
puts $handle "NETS [llength $crossing] ;"
for {set index 0} {$index < [llength $crossing]} {incr index} {
  puts $handle "- cross\[$index\] ( PIN cross_south\[$index\] ) ( PIN cross_north\[$index\] ) + USE SIGNAL ;"
}
puts $handle "END NETS\nEND DESIGN"
close $handle
read_def $def
set block [ord::get_db_block]

# Tracks and layers
# The kit's full track grid, reserved M7 tracks included
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Routing
# Each reserved track carries one net, so the nets fill the whole M7 capacity over the copies. The global router
# keeps a share of every gcell's tracks in reserve and does not converge at that fill, so it routes without a
# capacity limit, and the detailed router alone decides on the tracks.
set start [clock seconds]
global_route -guide_file $trial/top.guide -infinite_cap
detailed_route -output_drc $trial/top_drc.rpt
puts "routing took [expr {[clock seconds] - $start}] s"
layout_route_check $trial/top_drc.rpt
set handle [open $trial/top_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
set wiring [layout_wiring_faults]
write_def $trial/top_routed.def

# Results
# A net crosses when every shape over the copies is M7 on its own reserved track and these join up from the south
# edge of the south copy to the north edge of the north copy. It is straight when it has no other shape at all.
set crossed 0
set straight 0
set failed {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
for {set index 0} {$index < [llength $crossing]} {incr index} {
  set net [$block findNet "cross\[$index\]"]
  set x [lindex $crossing $index]
  set wire [$net getWire]
  set spans {}
  set over 0
  set other 0
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [$shape getTechLayer] eq $m7 && [$shape xMin] == $x - $half && [$shape xMax] == $x + $half} {
        lappend spans [list [$shape yMin] [$shape yMax]]
        continue
      }
      incr other
      if {[$shape yMax] > $cross_low && [$shape yMin] < $cross_high} {
        incr over
      }
    }
  }
  set reach $cross_low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low <= $reach} {
      set reach [expr {max($reach, $high)}]
    }
  }
  if {$over == 0 && $reach >= $cross_high} {
    incr crossed
    if {$other == 0} {
      incr straight
    }
  } else {
    lappend failed [$net getName]
  }
}

set landed 0
set pin_shapes 0
foreach {name y} $copies {
  foreach strap $straps {
    lassign $strap net x0 x1
    incr pin_shapes
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[[$box getTechLayer] getName] eq "M9" && [$box xMin] <= $x0 && [$box xMax] >= $x1 \
            && [$box yMin] <= $y && [$box yMax] >= $y + $height} {
          incr landed
          break
        }
      }
    }
  }
}

set report [open $trial/top_trial.txt w]
foreach line [list \
    "top: [expr {$width / double($dbu)}] x [expr {$die_height / double($dbu)}] um, two copies of $design one above the other" \
    "crossing nets: [llength $crossing], on their reserved M7 track over both copies: $crossed [lrange $failed 0 4]" \
    "crossing nets straight from pin to pin on M7: $straight" \
    "supply: $landed of $pin_shapes M9 pin shapes of the copies under a top strap of their own net" \
    "router markers: $markers" \
    "wiring faults: $wiring"] {
  puts $line
  puts $report $line
}
close $report
exit [expr {$crossed == [llength $crossing] && $landed == $pin_shapes && $markers == 0 && $wiring == 0 ? 0 : 1}]
