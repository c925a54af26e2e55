# Outline, macros, rows, taps, tracks and pins

source flow/config.tcl
set previous 1_setup
source flow/load.tcl
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc snap {value step} {
  expr {$step * floor($value / $step + 1e-9)}
}

proc snap_up {value step} {
  expr {$step * ceil($value / $step - 1e-9)}
}

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The core width steps by 1.728 um (sites and M7 track groups) and its height by 2.16 um, the step at which
# rows and the memories' M4 pins both fall on their grids.
set width_step 1.728
set height_step 2.16
# Of the outlines on these steps near the aim, the one that misses utilization and aspect least in sum is taken.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set ideal_height [expr {sqrt($core_area / $aspect)}]
set best ""
foreach height [list [snap $ideal_height $height_step] [snap_up $ideal_height $height_step]] {
  foreach width [list [snap [expr {$core_area / $height}] $width_step] [snap_up [expr {$core_area / $height}] $width_step]] {
    set miss [expr {abs(($cell_area + $macro_area) / ($width * $height) / $utilization - 1) + abs($width / $height / $aspect - 1)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $width $height]
    }
  }
}
lassign $best miss core_width core_height
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set x0 $core_margin_x
set y0 $core_margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1]

# Tracks
# The kit's tracks, then M7 anew with two of every three tracks.
source $platform/openRoad/make_tracks.tcl
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
make_tracks M7 -x_offset $m7_offset -x_pitch $m7_group -y_offset $m7_offset -y_pitch $m7_pitch
make_tracks M7 -x_offset [expr {$m7_offset + $m7_pitch}] -x_pitch $m7_group -y_offset $m7_offset -y_pitch $m7_pitch

# Memories
# Every memory stands in R0 or MY, so its M4 supply stripes run east-west under the M5 straps. Their pins sit on
# the west edge in R0 and on the east edge in MY. Memories at the top stand on the highest 2.16 um step that
# leaves them inside the core.
proc memories {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# A memory moves east or west by the least number of 2 nm steps that keeps the M5 straps at least the pin
# clearance away from its pin edge, so that the wires from its pins have M5 tracks to turn on, and that puts an M5
# track on its pin edge. With a track just inside the pins instead, the router stacked vias on every pin of a
# bank's column and left some 600 spacing faults there.
proc place_memory {inst x y orient} {
  set pitch $::m5_strap_pitch
  set best ""
  set grid 0.002
  for {set step 0} {$step < 2 * $pitch / $grid} {incr step} {
    foreach shift [list [expr {$step * $grid}] [expr {-$step * $grid}]] {
      set left [expr {$x + $shift}]
      if {$orient eq "R0"} {
        set edge $left
        set gap [expr {fmod($left - $::x0 - $::m5_strap_offset - $::m5_strap_span + 100 * $pitch, $pitch)}]
      } else {
        set edge [expr {$left + [width $inst]}]
        set gap [expr {fmod($::x0 + $::m5_strap_offset - $::m5_strap_width / 2 + 100 * $pitch - $edge, $pitch)}]
      }
      set off_track [expr {abs(fmod($edge - $::m5_track_offset + 0.0005, $::m5_track_pitch)) > 0.001}]
      if {$gap >= $::pin_clearance && !$off_track} {
        set best $left
        break
      }
    }
    if {$best ne ""} break
  }
  place_macro -macro_name [$inst getName] -location [list $best $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc width {inst} {
  microns [[$inst getMaster] getWidth]
}

proc height {inst} {
  microns [[$inst getMaster] getHeight]
}

proc top_of_core {inst} {
  expr {$::y1 - [snap_up [height $inst] $::height_step]}
}

set site_width 0.054
set m5_track_pitch 0.048
set m5_track_offset 0.012
set m5_strap_span [expr {$m5_strap_spacing + 1.5 * $m5_strap_width}]
lassign [memories fakeram_256x64] density_0 density_1
set table [lindex [memories fakeram_256x128] 0]
set points [lindex [memories fakeregfile_64x64] 0]
set basis [lindex [memories fakeram7_256x256] 0]
lassign [memories fakeregfile_128x64] potential_0 potential_1 potential_2 potential_3

# West columns behind the ingress, pins facing east
set column_a [snap [expr {$x0 + $ingress_width}] $site_width]
set column_b [snap_up [expr {$column_a + [width $density_0] + $west_channel}] $site_width]
place_memory $density_0 $column_a [top_of_core $density_0] MY
place_memory $density_1 $column_a $y0 MY
place_memory $table $column_b [top_of_core $table] MY
place_memory $points $column_b $y0 MY

# Basis ring at the head of the lanes, pins facing them
# The units that feed the basis ring lie west of it. Logic has no unit in its name after synthesis, so their share
# of the cell area is taken as their share of the registers, and the ring stands where the free core west of it
# holds that area at the core's mean cell density.
set registers 0
set west_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  incr registers
  if {[lindex [split [$inst getName] .] 0] in $units_west_of_basis} {
    incr west_registers
  }
}
set density [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set west_area [expr {$cell_area * $west_registers / $registers / $density}]
set west_macros [list $density_0 $density_1 $table $points]
set x [expr {$x0 + $ingress_width}]
set free 0.0
while {$free < $west_area && $x < $x1} {
  set covered 0.0
  foreach inst $west_macros {
    set box [$inst getBBox]
    if {$x >= [microns [$box xMin]] - $macro_halo_x && $x < [microns [$box xMax]] + $macro_halo_x} {
      set covered [expr {$covered + [height $inst] + 2 * $macro_halo_y}]
    }
  }
  set free [expr {$free + 0.5 * max(0.0, $core_height - $covered)}]
  set x [expr {$x + 0.5}]
}
set basis_x [snap_up [expr {max($x, $column_b + [width $table] + 2 * $macro_halo_x)}] $site_width]
set basis_y [snap [expr {$y0 + ($core_height - [height $basis]) / 2}] $height_step]
place_memory $basis $basis_x $basis_y MY

# Potential banks at the east side, two columns of two, pins facing west
set bank_east [snap [expr {$x1 - [width $potential_0]}] $site_width]
set bank_west [snap [expr {$bank_east - $bank_channel - [width $potential_0]}] $site_width]
set bank_gap [expr {2 * $height_step}]
set bank_low [snap [expr {$y0 + $core_height / 2 - $bank_gap / 2 - [height $potential_0]}] $height_step]
set bank_high [snap_up [expr {$y0 + $core_height / 2 + $bank_gap / 2}] $height_step]
place_memory $potential_0 $bank_west $bank_high R0
place_memory $potential_1 $bank_east $bank_high R0
place_memory $potential_2 $bank_west $bank_low R0
place_memory $potential_3 $bank_east $bank_low R0

# Every memory inside the core and apart from the others
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < round($x0 * $dbu) || [$box yMin] < round($y0 * $dbu) || [$box xMax] > round($x1 * $dbu) || [$box yMax] > round($y1 * $dbu)} {
    error "[$inst getName] does not fit in the core of $core_width x $core_height um"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# Rows, taps and keep-outs
# Rows end a halo away from every memory, and a placement blockage covers the same ring, so that global placement
# too keeps cells off the memories' pins.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
foreach inst $placed {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($x0, [microns [$box xMin]] - $macro_halo_x)}] [expr {max($y0, [microns [$box yMin]] - $macro_halo_y)}] \
    [expr {min($x1, [microns [$box xMax]] + $macro_halo_x)}] [expr {min($y1, [microns [$box yMax]] + $macro_halo_y)}]]
}

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins
proc ports {names} {
  set found {}
  foreach name $names {
    lappend found {*}[get_ports -quiet $name] {*}[get_ports -quiet "$name\[*\]"]
  }
  return $found
}
set_io_pin_constraint -pin_names [ports $west_pins] -region left:*
set_io_pin_constraint -pin_names [ports $east_pins] -region right:*
set_io_pin_constraint -pin_names [ports $north_pins] -region top:*
set_io_pin_constraint -pin_names [ports $south_pins] -region bottom:*
place_pins -hor_layers $east_west_pin_layer -ver_layers $north_south_pin_layer -corner_avoidance 4

set report [open $reports/2_floorplan.txt w]
puts $report [format "cells %.1f um2, memories %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $report [format "utilization %.1f %%, aspect %.3f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
puts $report [format "units west of the basis ring: %d of %d registers, %.0f um2 of free core" $west_registers $registers $west_area]
foreach inst $placed {
  set box [$inst getBBox]
  puts $report [format "%-24s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

save_stage 2_floorplan
