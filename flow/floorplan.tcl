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
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
lassign $core_area x0 y0 x1 y1
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]

# Tracks
# The kit's tracks, then M7 anew with two of every three tracks.
source $platform/openRoad/make_tracks.tcl
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
make_tracks M7 -x_offset $m7_offset -x_pitch $m7_group -y_offset $m7_offset -y_pitch $m7_pitch
make_tracks M7 -x_offset [expr {$m7_offset + $m7_pitch}] -x_pitch $m7_group -y_offset $m7_offset -y_pitch $m7_pitch

# Memories
# Every memory stands in R0 or MY, so its M4 supply stripes run east-west under the M5 straps.
foreach {name orient x y} $memory_placement {
  if {[$block findInst $name] eq "NULL"} {
    error "memory $name of the floorplan is not in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Every memory inside the core and apart from the others
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "[$inst getName] has no place in the floorplan"
  }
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
source flow/pins.tcl
dict for {port place} $pin_plan {
  lassign $place edge layer at
  set location [dict get [list west [list 0 $at] east [list $die_x1 $at] north [list $at $die_y1] south [list $at 0]] $edge]
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

set report [open $reports/2_floorplan.txt w]
puts $report [format "cells %.1f um2, memories %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height [lindex $die_area 2] [lindex $die_area 3]]
puts $report [format "utilization %.1f %%, aspect %.3f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
foreach inst $placed {
  set box [$inst getBBox]
  puts $report [format "%-24s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set groups {}
dict for {port place} $pin_plan {
  regsub {\[[0-9]+\]$} $port {} name
  dict lappend groups $name $place
}
dict for {name places} $groups {
  lassign [lindex $places 0] edge layer first
  puts $report [format "%-10s %-5s %s %3d pins %8.3f to %8.3f" $name $edge $layer [llength $places] $first [lindex $places end 2]]
}
close $report

save_stage 2_floorplan
