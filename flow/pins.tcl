# Pin plan of the engine, as a dict of port to edge, layer and centre (um)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Ports of one name in bit order, or the single port of that name
proc bus_ports {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [string map {\\ {}} [$bterm getName]]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
      lappend bits [list $bit $port]
    }
  }
  if {![llength $bits]} {
    error "no port $name for the pin plan"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Places along an edge: every second track of the layer from the die's origin, inside the core's span and clear
# of the supply straps of that layer. On M5 that keeps every pin off the tracks below the reserved M7 tracks,
# because two M5 tracks of four in each M7 group are taken and neither lies under its reserved track.
proc edge_places {layer_name grid straps strap_width spacing low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keep [expr {$strap_width / 2 + $spacing + double([$layer getWidth]) / $dbu / 2}]
  set places {}
  set index 0
  foreach track $grid {
    set at [expr {double($track) / $dbu}]
    if {$index % 2 == 0 && $at >= $low && $at <= $high} {
      set clear 1
      foreach strap $straps {
        if {abs($at - $strap) < $keep} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend places $at
      }
    }
    incr index
  }
  return $places
}

# Supply straps as the grid will lay them, by centre
set m5_straps {}
for {set x [expr {$core_x0 + $m5_strap_offset}]} {$x < $core_x1} {set x [expr {$x + $m5_strap_pitch}]} {
  lappend m5_straps $x [expr {$x + $m5_strap_spacing + $m5_strap_width}]
}
set m6_straps {}
for {set y [expr {$core_y0 + $m6_m8_offset}]} {$y < $core_y1} {set y [expr {$y + $m6_m8_pitch / 2}]} {
  lappend m6_straps $y
}

set m5_grid [[$block findTrackGrid [$tech findLayer $north_south_pin_layer]] getGridX]
set m6_grid [[$block findTrackGrid [$tech findLayer $east_west_pin_layer]] getGridY]
set north_south_places [edge_places $north_south_pin_layer $m5_grid $m5_straps $m5_strap_width $pin_strap_spacing $core_x0 $core_x1]
set east_west_places [edge_places $east_west_pin_layer $m6_grid $m6_straps $m6_width $pin_strap_spacing $core_y0 $core_y1]

# The run of free places nearest a centre, taken from the edge's list
proc take_run {places_name count centre} {
  upvar $places_name places
  set best ""
  for {set first 0} {$first + $count <= [llength $places]} {incr first} {
    set last [expr {$first + $count - 1}]
    set miss [expr {abs(([lindex $places $first] + [lindex $places $last]) / 2 - $centre)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $first $last]
    }
  }
  if {$best eq ""} {
    error "no run of $count pin places near $centre"
  }
  lassign $best miss first last
  set run [lrange $places $first $last]
  set places [lreplace $places $first $last]
  return $run
}

set pin_plan {}
proc plan_group {plan_name edge layer names places_name centre} {
  upvar $plan_name plan $places_name places
  set block [ord::get_db_block]
  set ports {}
  foreach name $names {
    lappend ports {*}[bus_ports $block $name]
  }
  foreach port $ports at [take_run places [llength $ports] $centre] {
    dict set plan $port [list $edge $layer $at]
  }
}

# Streams on the west and east, centred on the core's middle
set core_middle_y [expr {($core_y0 + $core_y1) / 2}]
set west_places $east_west_places
plan_group pin_plan west $east_west_pin_layer $west_pins west_places $core_middle_y
set east_places $east_west_places
plan_group pin_plan east $east_west_pin_layer $east_pins east_places $core_middle_y

# AHB-Lite and clocks on the north
# The AHB-Lite group stands next to the kernel table's column, over the register file and bridge, with hclk
# inside it. clk is the root of the largest tree, so it stands at the middle of the edge.
set north_places $north_south_places
plan_group pin_plan north $north_south_pin_layer $fabric_pins north_places $fabric_pins_centre
plan_group pin_plan north $north_south_pin_layer $compute_clock_pins north_places [expr {($core_x0 + $core_x1) / 2}]

# Scan on the south
# The scan stitch cuts the flops into one strip a chain from west to east, and each chain starts and ends at the
# south edge in the middle of its strip, so the pair of a chain stands at the middle of its sixteenth.
set south_places $north_south_places
set strip [expr {($core_x1 - $core_x0) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set names [lmap name $scan_pins { format "%s\[%d\]" $name $chain }]
  plan_group pin_plan south $north_south_pin_layer $names south_places [expr {$core_x0 + ($chain + 0.5) * $strip}]
}
plan_group pin_plan south $north_south_pin_layer scan_en south_places [expr {($core_x0 + $core_x1) / 2}]

# Every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pin_plan [string map {\\ {}} [$bterm getName]]]} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
