# Bit slices for the lane and scatter pipeline registers

source flow/config.tcl
set previous 4_scan_swap
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc plain {name} {
  string map {\\ {}} $name
}

# Register and bit of a flop, from names such as u_lane.acc_q[12]$_DFF_P_
proc register_bit {name} {
  set name [plain $name]
  if {[regexp {^(.*)\[([0-9]+)\]\$_[A-Za-z0-9_]*$} $name -> register bit]} {
    return [list $register $bit]
  }
  if {[regexp {^(.*)\$_[A-Za-z0-9_]*$} $name -> register]} {
    return [list $register 0]
  }
  return [list $name 0]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# Registers and ports that reach a net through logic alone
array set sources_of_net {}
proc sources {net} {
  if {[info exists ::sources_of_net($net)]} {
    return $::sources_of_net($net)
  }
  set ::sources_of_net($net) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      dict set found [$inst getName] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set input_net [$input getNet]
      if {$input_net eq "NULL" || [$input_net getSigType] ne "SIGNAL"} continue
      foreach source [dict keys [sources $input_net]] {
        dict set found $source 1
      }
    }
  }
  if {[llength [$net getBTerms]]} {
    dict set found "port" 1
  }
  set ::sources_of_net($net) $found
  return $found
}

# Registers of a group, each with its bits and its pipeline stage. Stage 0 holds the registers that no other
# register of the group feeds, and each further stage is one register step on.
proc pipeline {flops} {
  set registers {}
  foreach flop $flops {
    lassign [register_bit [$flop getName]] register bit
    dict set registers $register $bit $flop
  }
  set owner {}
  dict for {register bits} $registers {
    dict for {bit flop} $bits {
      dict set owner [$flop getName] $register
    }
  }
  set feeds {}
  dict for {register bits} $registers {
    dict for {bit flop} $bits {
      set net [[$flop findITerm D] getNet]
      if {$net eq "NULL"} continue
      foreach source [dict keys [sources $net]] {
        if {[dict exists $owner $source] && [dict get $owner $source] ne $register} {
          dict set feeds [dict get $owner $source] $register 1
        }
      }
    }
  }
  set stage {}
  set fed {}
  dict for {from targets} $feeds {
    foreach target [dict keys $targets] {
      dict set fed $target 1
    }
  }
  set wave {}
  foreach register [dict keys $registers] {
    if {![dict exists $fed $register]} {
      dict set stage $register 0
      lappend wave $register
    }
  }
  if {![llength $wave]} {
    set first [lindex [lsort [dict keys $registers]] 0]
    dict set stage $first 0
    lappend wave $first
  }
  set level 0
  while {[llength $wave]} {
    incr level
    set next {}
    foreach register $wave {
      if {![dict exists $feeds $register]} continue
      foreach target [dict keys [dict get $feeds $register]] {
        if {![dict exists $stage $target]} {
          dict set stage $target $level
          lappend next $target
        }
      }
    }
    set wave $next
  }
  foreach register [dict keys $registers] {
    if {![dict exists $stage $register]} {
      dict set stage $register $level
    }
  }
  list $registers $stage
}

# Rows and the fixed cells in them, by the y of each row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_orient {y x} {
  foreach piece [dict get $::rows $y] {
    lassign $piece low high orient
    if {$x >= $low && $x < $high} {
      return $orient
    }
  }
  return ""
}

proc column_is_free {x width ys} {
  foreach y $ys {
    if {[row_orient $y $x] eq "" || [row_orient $y [expr {$x + $width - 1}]] eq ""} {
      return 0
    }
    if {![dict exists $::fixed $y]} continue
    foreach taken [dict get $::fixed $y] {
      lassign $taken low high
      if {$x < $high && $low < $x + $width} {
        return 0
      }
    }
  }
  return 1
}

# Slots of one band: a column per stage and register, one row per bit from the south, folding into further
# columns where the band is too short. Columns step east past taps.
set slots [open $reports/5_slices.tsv w]
puts $slots "instance\tregister\tbit\tx_um\ty_um"
proc place_band {name flops x_low x_high y_low y_high} {
  global block dbu row_height site_width rows slots
  lassign [pipeline $flops] registers stage
  set band_rows {}
  foreach y [lsort -integer [dict keys $rows]] {
    if {$y >= round($y_low * $dbu) && $y + $row_height <= round($y_high * $dbu)} {
      lappend band_rows $y
    }
  }
  set height [llength $band_rows]
  if {$height == 0} {
    error "slice band $name has no rows"
  }
  set width 0
  foreach flop $flops {
    set width [expr {max($width, [[$flop getMaster] getWidth])}]
  }
  set pitch [expr {$site_width * int(ceil(double($width) / $site_width))}]

  set stages [expr {max(1, [tcl::mathfunc::max {*}[dict values $stage]] + 1)}]
  set step [expr {($x_high - $x_low) / $stages}]
  set columns 0
  for {set s 0} {$s < $stages} {incr s} {
    set x [expr {round(($x_low + $s * $step) * $dbu)}]
    set x [expr {$x - $x % $site_width}]
    foreach register [lsort [dict keys $registers]] {
      if {[dict get $stage $register] != $s} continue
      set bits [lsort -integer [dict keys [dict get $registers $register]]]
      for {set first 0} {$first < [llength $bits]} {incr first $height} {
        set column [lrange $bits $first [expr {$first + $height - 1}]]
        set ys [lrange $band_rows 0 [expr {[llength $column] - 1}]]
        while {![column_is_free $x $pitch $ys]} {
          incr x $site_width
        }
        if {$x + $pitch > round($x_high * $dbu) + round($step * $dbu)} {
          puts "Warning: slice band $name runs past its east end at $register"
        }
        foreach bit $column y $ys {
          set flop [dict get $registers $register $bit]
          $flop setOrient [row_orient $y $x]
          $flop setLocation $x $y
          $flop setPlacementStatus FIRM
          puts $slots [format "%s\t%s\t%d\t%.3f\t%.3f" [plain [$flop getName]] $register $bit [microns $x] [microns $y]]
        }
        incr x $pitch
        incr columns
      }
    }
  }
  puts [format "slice band %s: %d registers, %d flops, %d stages, %d columns of %d rows" $name [dict size $registers] [llength $flops] $stages $columns $height]
}

# Region of the lanes: east of the basis ring, over its height, up to the scatter unit
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}
set basis [[lindex [instances_of fakeram7_256x256] 0] getBBox]
set west_bank_edge [[$block getDieArea] xMax]
foreach bank [instances_of fakeregfile_128x64] {
  set west_bank_edge [expr {min($west_bank_edge, [[$bank getBBox] xMin])}]
}
set lane_west [expr {[microns [$basis xMax]] + $macro_halo_x + $slice_gap}]
set scatter_east [expr {[microns $west_bank_edge] - $macro_halo_x - $slice_gap}]
set lane_east [expr {$scatter_east - $scatter_width}]
set lane_south [microns [$basis yMin]]
set lane_north [microns [$basis yMax]]

# Lanes in horizontal bands, lane 0 at the north
set lanes {}
set scatter {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set name [plain [$inst getName]]
  if {[regexp $slice_lane_pattern $name -> lane]} {
    dict lappend lanes $lane $inst
  } elseif {[regexp $slice_scatter_pattern $name]} {
    lappend scatter $inst
  }
}
set lane_count [dict size $lanes]
if {$lane_count} {
  set band [expr {($lane_north - $lane_south) / $lane_count}]
  foreach lane [lsort -integer [dict keys $lanes]] {
    set north [expr {$lane_north - $lane * $band}]
    place_band "lane $lane" [dict get $lanes $lane] $lane_west $lane_east [expr {$north - $band}] $north
  }
}
if {[llength $scatter]} {
  place_band scatter $scatter $lane_east $scatter_east $lane_south $lane_north
}
close $slots

save_stage 5_slices
