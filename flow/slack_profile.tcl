# Setup slack of a stage at SS by unit, and a histogram of the endpoints' slack

source flow/config.tcl
set previous $::env(PROFILE_STAGE)
source flow/load.tcl
read_constraints
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  layout_extract $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Every timed endpoint with its worst setup slack
with_output_to_variable text {report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end}
set slacks {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> endpoint slack]} {
    dict set slacks $endpoint $slack
  }
}
if {![dict size $slacks]} {
  error "no endpoint slack found"
}

# Units by the first level of the hierarchy; the lanes by their index
proc unit_of {endpoint} {
  if {[regexp {^u_sequencer\.lane\[([0-9]+)\]\.} $endpoint -> lane]} {
    return "lane $lane"
  }
  if {[regexp {^(u_[a-z_]+)\.} $endpoint -> unit]} {
    return $unit
  }
  return "ports and top"
}

set worst {}
dict for {endpoint slack} $slacks {
  set unit [unit_of $endpoint]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $endpoint]
  }
}

set report [open $::env(PROFILE_REPORT) w]
puts $report "stage $previous, [dict size $slacks] endpoints"
puts $report "worst setup slack by unit (ps)"
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $worst] {
  puts $report [format "  %-16s %8.1f  %s" $unit {*}$entry]
}

# Histogram in bins of 25 ps, up to 200 ps
set bins {}
foreach slack [dict values $slacks] {
  set bin [expr {$slack >= 200 ? 200 : int(floor($slack / 25.0)) * 25}]
  dict incr bins $bin
}
puts $report "endpoints by setup slack (ps)"
foreach bin [lsort -integer [dict keys $bins]] {
  set label [expr {$bin == 200 ? ">= 200" : "[format %4d $bin] to [format %4d [expr {$bin + 25}]]"}]
  puts $report [format "  %-14s %7d" $label [dict get $bins $bin]]
}
close $report
