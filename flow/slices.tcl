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

# Slots of one band: columns from west to east, one or more a stage, one row per bit from the south. Registers of
# a stage are stacked in a column, each in bit order, and one that no longer fits starts the next column; a
# register taller than the band folds into further columns. Columns step east past taps.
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
  set east_end [expr {round($x_high * $dbu)}]

  set stages [expr {[tcl::mathfunc::max {*}[dict values $stage]] + 1}]
  set step [expr {($x_high - $x_low) / $stages}]
  set columns 0
  set x [expr {round($x_low * $dbu)}]
  set east $x
  for {set s 0} {$s < $stages} {incr s} {
    set x [expr {max($x, round(($x_low + $s * $step) * $dbu))}]
    set x [expr {$x - $x % $site_width}]
    set used 0
    foreach register [lsort [dict keys $registers]] {
      if {[dict get $stage $register] != $s} continue
      set bits [lsort -integer [dict keys [dict get $registers $register]]]
      if {[llength $bits] > $height - $used && $used > 0} {
        incr x $pitch
        set used 0
      }
      foreach bit $bits {
        if {$used == $height} {
          incr x $pitch
          set used 0
        }
        if {$used == 0} {
          while {![column_is_free $x $pitch $band_rows]} {
            incr x $site_width
            if {$x + $pitch > $east_end + round($step * $dbu)} {
              error "slice band $name has no room east of x = [microns $x] um for $register"
            }
          }
          incr columns
        }
        set y [lindex $band_rows $used]
        set flop [dict get $registers $register $bit]
        $flop setOrient [row_orient $y $x]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        dict lappend ::fixed $y [list $x [expr {$x + $pitch}]]
        set east [expr {max($east, $x + $pitch)}]
        puts $slots [format "%s\t%s\t%d\t%.3f\t%.3f" [plain [$flop getName]] $register $bit [microns $x] [microns $y]]
        incr used
      }
    }
    incr x $pitch
  }
  if {$east > $east_end} {
    puts [format "Warning: slice band %s ends %.1f um past its east end" $name [microns [expr {$east - $east_end}]]]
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

# Lanes in horizontal bands east of the basis ring, lane 0 at the north; the scatter banks' bands east of them,
# over the height of the potential banks, bank 0 at the north
proc bands {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [regexp $pattern [plain [$inst getName]] -> index]} {
      dict lappend found $index $inst
    }
  }
  return $found
}

proc place_bands {kind found x_low x_high y_low y_high} {
  if {![dict size $found]} {
    puts "Warning: no $kind registers for the slices"
    return
  }
  set band [expr {($y_high - $y_low) / [dict size $found]}]
  set order 0
  foreach index [lsort -integer [dict keys $found]] {
    set north [expr {$y_high - $order * $band}]
    place_band "$kind $index" [dict get $found $index] $x_low $x_high [expr {$north - $band}] $north
    incr order
  }
}

set bank_south [[$block getDieArea] yMax]
set bank_north 0
foreach bank [instances_of fakeregfile_128x64] {
  set bank_south [expr {min($bank_south, [[$bank getBBox] yMin])}]
  set bank_north [expr {max($bank_north, [[$bank getBBox] yMax])}]
}
place_bands lane [bands $slice_lane_pattern] $lane_west $lane_east $lane_south $lane_north
place_bands scatter [bands $slice_scatter_pattern] $lane_east $scatter_east [microns $bank_south] [microns $bank_north]
close $slots

save_stage 5_slices
