# Figures of a stage at the SS corner

proc report_stage {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set slvt 0
  set hold_buffers 0
  set hold_slvt 0
  set hold_scan 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      incr hold_scan [on_scan_link $inst]
      if {[string match *_SL [$master getName]]} {
        incr hold_slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set report [open $::reports/$name.txt w]
  puts $report [format "cells %d" $cells]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "macro_area_um2 %.1f" $macro_area]
  puts $report [format "core_um %.3f %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $report [format "hold_buffers %d" $hold_buffers]
  puts $report [format "hold_buffers_scan %d" $hold_scan]
  puts $report [format "hold_buffers_slvt %d" $hold_slvt]
  puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
  puts $report [format "tns_ps %.1f" [total_negative_slack -max]]
  close $report

  report_checks -path_delay max -group_path_count 10 -format end > $::reports/${name}_endpoints.txt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::reports/${name}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${name}_electrical.txt
}

# A buffer on a scan link: it, or a buffer behind it, drives the SI pin of a flop or the D pin of a lockup latch.
# A buffer that a scan link shares with a functional path counts here too, as in the power split.
proc on_scan_link {buffer} {
  set pending [list [[$buffer findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        return 1
      }
    }
  }
  return 0
}

# Unconstrained endpoints fail the stage, but for those that only an input without a port budget reaches, which a
# set_max_delay bounds as an asynchronous input.
proc check_constrained {name} {
  set file $::reports/${name}_unconstrained.txt
  check_setup -verbose -unconstrained_endpoints > $file
  set handle [open $file]
  set endpoints [lmap line [split [read $handle] "\n"] { if {[string match "  *" $line]} { string trim $line } else continue }]
  close $handle
  set asynchronous [lmap port [all_inputs] { if {[get_name $port] in $::asynchronous_inputs} { set port } else continue }]
  set open {}
  foreach endpoint $endpoints {
    set starts [get_fanin -to [get_pins $endpoint] -startpoints_only -flat]
    set others [lmap start $starts { if {[get_name $start] in $::asynchronous_inputs} continue else { set start } }]
    if {[llength $others] || ![llength $starts]} {
      lappend open $endpoint
    }
  }
  if {[llength $open]} {
    error "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
  }
}

# Every cell's supply pins are on the supply nets.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
}
