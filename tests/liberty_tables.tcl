# Timing tables of a Liberty view: templates, the timing groups of a pin, and lookup with linear interpolation

proc numbers {list} {
  lmap value [split [string map {\" {} \\ {} \n {} " " {}} $list] ,] { expr {double($value)} }
}

# Axes of each template by variable name. A scalar table has none.
proc read_templates {text} {
  set templates [dict create scalar {}]
  foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
    set axes {}
    foreach {- number variable} [regexp -all -inline {variable_([12]) : (\w+);} $body] {
      if {[regexp "index_$number\\((\[^)\]*)\\)" $body -> index]} {
        lappend axes $variable [numbers $index]
      }
    }
    dict set templates $name $axes
  }
  return $templates
}

proc pin_body {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "pin(" $text [expr {$start + 5}]]
  string range $text $start [expr {$end < 0 ? "end" : $end - 1}]
}

# The timing groups of one pin: timing type, early or late, each table with its template, and the related pin.
# The writer puts the early clock-to-output times into a second group that carries an sdf_cond, as its header
# comment says.
proc pin_groups {text pin} {
  set body [pin_body $text $pin]
  set groups {}
  foreach group [lrange [split [string map {"timing() \{" \x01} $body] \x01] 1 end] {
    regexp {timing_type : (\w+);} $group -> type
    set condition [expr {[regexp {sdf_cond} $group] ? "early" : "late"}]
    set related ""
    regexp {related_pin : "([^"]*)";} $group -> related
    set tables {}
    foreach {- table template values} [regexp -all -inline {(\w+)\((\w+)\)\s*\{\s*values\(([^)]*)\)} $group] {
      dict set tables $table [list $template [numbers $values]]
    }
    lappend groups [list $type $condition $tables $related]
  }
  return $groups
}

# Linear interpolation in one or two axes, extrapolated beyond the ends
proc interpolate {index value} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && [lindex $index [expr {$i + 1}]] < $value} {incr i} {}
  set low [lindex $index $i]
  set high [lindex $index [expr {$i + 1}]]
  list $i [expr {($value - $low) / ($high - $low)}]
}

proc lookup {templates table inputs} {
  lassign $table template values
  set variables [dict get $templates $template]
  if {[llength $variables] == 0} {
    return [lindex $values 0]
  }
  set points {}
  foreach {variable index} $variables {
    lappend points [interpolate $index [dict get $inputs $variable]]
  }
  if {[llength $points] == 1} {
    lassign [lindex $points 0] i f
    return [expr {(1 - $f) * [lindex $values $i] + $f * [lindex $values $i+1]}]
  }
  lassign [lindex $points 0] i fi
  lassign [lindex $points 1] j fj
  set columns [llength [lindex $variables 3]]
  set corner {}
  foreach di {0 1} {
    foreach dj {0 1} {
      lappend corner [lindex $values [expr {($i + $di) * $columns + $j + $dj}]]
    }
  }
  lassign $corner v00 v01 v10 v11
  expr {(1 - $fi) * ((1 - $fj) * $v00 + $fj * $v01) + $fi * ((1 - $fj) * $v10 + $fj * $v11)}
}
