# Port arcs of two timing views of the macro compared table point by table point, by the reader of the view check

source tests/liberty_tables.tcl
set before_path $::env(VIEW_BEFORE)
set after_path $::env(VIEW_AFTER)
set top_count 5

# Every table of every pin as pin, related pin, timing type, early or late, a count for repeated arcs, and the
# table's name. A table header whose values the reader cannot take stops the comparison, so that a cut or damaged
# view is never compared in part.
proc read_view {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set templates [read_templates $text]
  set headers [llength [regexp -all -inline {(?:cell|rise|fall)_(?:rise|fall|transition|constraint)\(\w+\)\s*\{} $text]]
  set tables {}
  foreach {- pin} [regexp -all -inline {pin\("([^"]+)"\) \{} $text] {
    set counts {}
    foreach group [pin_groups $text $pin] {
      lassign $group type condition group_tables related
      dict incr counts [list $related $type $condition]
      set arc [list $related $type $condition [dict get $counts [list $related $type $condition]]]
      dict for {table entry} $group_tables {
        lassign $entry template values
        if {![dict exists $templates $template]} {
          error "$path: $pin $table names no known template $template"
        }
        set size 1
        foreach {variable index} [dict get $templates $template] {
          set size [expr {$size * [llength $index]}]
        }
        if {[llength $values] != $size} {
          error "$path: $pin $table has [llength $values] values for a grid of $size"
        }
        dict set tables [list $pin {*}$arc $table] $entry
      }
    }
  }
  if {[dict size $tables] == 0} {
    error "$path: no timing table found"
  }
  if {[dict size $tables] != $headers} {
    error "$path: [expr {$headers - [dict size $tables]}] of $headers tables could not be read"
  }
  list $templates $tables
}

proc grid_points {axes} {
  set points [list [dict create]]
  foreach {variable index} $axes {
    set points [concat {*}[lmap point $points { lmap value $index { dict merge $point [dict create $variable $value] } }]]
  }
  return $points
}

proc label {key} {
  lassign $key pin related type condition count table
  format "%s from %s %s%s #%d %s" $pin $related $type [expr {$condition eq "early" ? " early" : ""}] $count $table
}

lassign [read_view $before_path] before_templates before
lassign [read_view $after_path] after_templates after
set missing [concat [lmap key [dict keys $before] { if {[dict exists $after $key]} continue else { set key } }] \
  [lmap key [dict keys $after] { if {[dict exists $before $key]} continue else { set key } }]]
if {[llength $missing]} {
  foreach key [lrange $missing 0 19] {
    puts "in one view only: [label $key]"
  }
  error "[llength $missing] tables are in one view only"
}

# Tables on the same grid are compared point by point. Where the later view uses another grid, its table is
# interpolated at the points of the earlier one.
set changes {}
set regridded 0
dict for {key entry} $before {
  lassign $entry template values
  set later [dict get $after $key]
  set axes [dict get $before_templates $template]
  if {$axes eq [dict get $after_templates [lindex $later 0]]} {
    set deltas [lmap old $values new [lindex $later 1] { expr {$new - $old} }]
  } else {
    set deltas [lmap point [grid_points $axes] old $values { expr {[lookup $after_templates $later $point] - $old} }]
    incr regridded
  }
  lappend changes [list [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas] $key]
}
puts "tables: [llength $changes], of them $regridded on other index grids in the later view, interpolated"

foreach {title names} {
  delays {cell_rise cell_fall}
  transitions {rise_transition fall_transition}
  constraints {rise_constraint fall_constraint}
} {
  set chosen [lmap change $changes { if {[lindex $change 2 end] in $names} { set change } else continue }]
  if {[llength $chosen] == 0} continue
  set low [tcl::mathfunc::min {*}[lmap change $chosen { lindex $change 0 }]]
  set high [tcl::mathfunc::max {*}[lmap change $chosen { lindex $change 1 }]]
  puts [format "%s: %d tables, change %+.2f to %+.2f ps" $title [llength $chosen] $low $high]
  foreach change [lrange [lsort -real -decreasing -index 1 $chosen] 0 [expr {$top_count - 1}]] {
    puts [format "  later   %+7.2f ps  %s" [lindex $change 1] [label [lindex $change 2]]]
  }
  foreach change [lrange [lsort -real -increasing -index 0 $chosen] 0 [expr {$top_count - 1}]] {
    puts [format "  earlier %+7.2f ps  %s" [lindex $change 0] [label [lindex $change 2]]]
  }
}
