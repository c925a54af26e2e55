# Port arcs of a timing view against the final database's own timing at the view's corner

source flow/config.tcl
source flow/closing.tcl
set previous 12_final
set view $::env(VIEW)
set ports $::env(CHECK_PORTS)

# Same session as the view's writer: functional mode, the one corner, no port drivers
set modes {func}
set corners [list $view]
set handle [open $::env(SDC_FUNC)]
set lines [split [read $handle] "\n"]
close $handle
set copy $::env(CHECK_DIR)/func_$view.sdc
set handle [open $copy w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $handle
set sdc_files [dict create func $copy]
source flow/scenes.tcl
set view_library $::env(CHECK_LIB)

# Slews at the ports, set before extraction because a later change is timed wrongly until the parasitics are
# read again; the load stays the constraints' 10 fF
set clock_slew 20.0
set data_slew 20.0
set load 10.0
set_input_transition $clock_slew [get_ports $clock_ports]
set input_ports [lmap port $ports { if {[get_property [get_ports $port] direction] eq "input"} { set port } else continue }]
set_input_transition $data_slew [get_ports $input_ports]
layout_extract $platform/rcx_patterns.rules

# Uncertainty is the integrator's own margin, so the block is timed without it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set scene func_$view
set failures 0
set tolerance_ps 1.0
set tolerance_pct 1.0

proc result {ok item text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $item: $text"
  if {!$ok} {
    incr ::failures
  }
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Liberty
set handle [open $view_library]
set text [read $handle]
close $handle
result [regexp {nom_voltage} $text] library "$view_library read, [string length $text] characters"

source tests/liberty_tables.tcl
set templates [read_templates $text]

proc view_value {pin type condition table inputs} {
  foreach group [pin_groups $::text $pin] {
    lassign $group group_type group_condition tables
    if {$group_type eq $type && $group_condition eq $condition && [dict exists $tables $table]} {
      return [lookup $::templates [dict get $tables $table] $inputs]
    }
  }
  return {}
}

# Block timing
# Slack of the worst path through a port, rising or falling at the port, from report_checks' endpoint format
proc block_slack {side direction edge port} {
  with_output_to_variable report {
    report_checks -path_delay $side -scenes $::scene -${edge}_$direction [get_ports $port] -format end
  }
  foreach line [split $report "\n"] {
    if {[regexp {^\S+ (\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> - required arrival slack]} {
      return [list $required $arrival $slack]
    }
  }
  return {}
}

proc compare {port check edge block view} {
  if {$block eq "" || $view eq ""} {
    result 0 $port "$check $edge: [expr {$block eq {} ? {no path in the block} : {no arc in the view}}]"
    return
  }
  set difference [expr {$view - $block}]
  set ok [expr {abs($difference) <= max($::tolerance_ps, $::tolerance_pct / 100.0 * abs($block))}]
  result $ok $port [format "%s %s block %.1f ps view %.1f ps difference %+.1f ps" $check $edge $block $view $difference]
}

# Setup and hold arcs carry the block's derates, and a top's timer derates the delay arcs of the view again, so
# the clock-to-output arcs are held to the block's timing without derates.
set outputs [lmap port $ports { if {$port ni $input_ports} { set port } else continue }]
foreach port [concat $input_ports $outputs] {
  set clock [expr {[string match h* $port] ? "hclk" : "clk"}]
  set period [get_property [get_clocks $clock] period]
  if {$port in $outputs} {
    if {$port eq [lindex $outputs 0]} {
      foreach side {late early} {
        foreach kind {cell_delay net_delay} {
          set_timing_derate -$side -$kind 1.0
        }
      }
    }

    # Clock to output: arrival at the port from the clock port's edge, with no output delay
    set_output_delay 0 -clock $clock [get_ports $port]
    # The view's tables count the port's own capacitance into the load, as a top's net does.
    set pin_capacitance 0
    regexp {capacitance : ([0-9.]+);} [pin_body $text $port] -> pin_capacitance
    set total [expr {$load + $pin_capacitance}]
    foreach {side condition} {max late min early} {
      foreach {edge table} {rise cell_rise fall cell_fall} {
        lassign [block_slack $side to $edge $port] required arrival slack
        set inputs [dict create input_net_transition $clock_slew total_output_net_capacitance $total]
        compare $port "clock_to_output_$side" $edge $arrival [view_value $port rising_edge $condition $table $inputs]
      }
    }
  } else {
    # Setup and hold at the port, counted from the clock port's edge, with no input delay
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach {side type} {max setup_rising min hold_rising} {
      foreach {edge table} {rise rise_constraint fall fall_constraint} {
        lassign [block_slack $side from $edge $port] required arrival slack
        set block [expr {$slack eq "" ? "" : ($side eq "max" ? $period - $slack : -$slack)}]
        set inputs [dict create related_pin_transition $clock_slew constrained_pin_transition $data_slew]
        compare $port [lindex [split $type _] 0] $edge $block [view_value $port $type late $table $inputs]
      }
    }
  }
}

puts [expr {$failures ? "FAIL $failures items" : "PASS all items"}]
exit [expr {$failures ? 1 : 0}]
