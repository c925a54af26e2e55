# Bit slices of the lane and scatter pipeline registers against the slice script's slots

source flow/config.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slot_tolerance 1.5

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set failures 0
proc result {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc plain {name} {
  string map {\\ {}} $name
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc examples {names} {
  if {![llength $names]} {
    return ""
  }
  return ", such as [join [lrange $names 0 4] {, }]"
}

# Slots as the slice script computes them, one line a flop
set slots {}
set handle [open $::env(CHECK_SLOTS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] instance register bit x y
  dict set slots $instance [list $register $bit $x $y]
}
close $handle
result [expr {[dict size $slots] > 0}] slot_table "[dict size $slots] slots in $::env(CHECK_SLOTS)"

# Slice registers of the database, by the patterns that the slice script places
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [plain [$inst getName]]
  if {[regexp $slice_lane_pattern $name] || [regexp $slice_scatter_pattern $name]} {
    dict set flops $name $inst
  }
}
set without_slot [lmap name [dict keys $flops] { if {[dict exists $slots $name]} continue else { set name } }]
set without_flop [lmap name [dict keys $slots] { if {[dict exists $flops $name]} continue else { set name } }]
result [expr {[llength $without_slot] == 0}] slot_cover "[dict size $flops] slice registers, [llength $without_slot] without a slot[examples $without_slot]"
result [expr {[llength $without_flop] == 0}] slot_cover "[llength $without_flop] slots whose register is missing[examples $without_flop]"

# Distance of each register from its slot
set worst 0.0
set far {}
set unplaced {}
set position {}
dict for {name slot} $slots {
  if {![dict exists $flops $name]} continue
  set inst [dict get $flops $name]
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  dict set position $name [list $x $y]
  set distance [expr {hypot($x - [lindex $slot 2], $y - [lindex $slot 3])}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $slot_tolerance} {
    lappend far [format "%s %.3f um" $name $distance]
  }
}
result [expr {[llength $unplaced] == 0}] slot_placed "[llength $unplaced] slice registers unplaced[examples $unplaced]"
result [expr {[llength $far] == 0}] slot_distance \
  [format "%d registers over %.1f um from their slots, the farthest %.3f um%s" [llength $far] $slot_tolerance $worst [examples $far]]

# Bit order: each next bit lies north of the last in the same slot column, or in a column further east
set bits {}
dict for {name slot} $slots {
  lassign $slot register bit x y
  dict set bits $register $bit $name
}
set out_of_order {}
dict for {register by_bit} $bits {
  set previous ""
  foreach bit [lsort -integer [dict keys $by_bit]] {
    set name [dict get $by_bit $bit]
    if {$previous ne "" && [dict exists $position $name] && [dict exists $position $previous]} {
      lassign [dict get $position $previous] x0 y0
      lassign [dict get $position $name] x1 y1
      if {[lindex [dict get $slots $previous] 2] == [lindex [dict get $slots $name] 2]} {
        set in_order [expr {$y1 > $y0}]
      } else {
        set in_order [expr {$x1 > $x0}]
      }
      if {!$in_order} {
        lappend out_of_order "$register bit $bit"
      }
    }
    set previous $name
  }
}
result [expr {[llength $out_of_order] == 0}] bit_order \
  "[dict size $bits] registers, [llength $out_of_order] bits out of order along their slice[examples $out_of_order]"

puts [expr {$failures ? "FAIL $failures items" : "PASS all items"}]
exit [expr {$failures ? 1 : 0}]
