# Detailed routing and antenna repair

source flow/config.tcl
source flow/closing.tcl
set previous 9_grt
source flow/scenes.tcl
source flow/report.tcl
set_dont_use $layout_dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/10_route_drc.rpt

# The kit has no antenna rules, so this is expected to find nothing, and any find is repaired.
set antennas [check_antennas -report_file $reports/10_route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas "" -jumper_only
  detailed_route -output_drc $reports/10_route_drc.rpt
  set antennas [check_antennas -report_file $reports/10_route_antennas.rpt]
}
layout_route_check $reports/10_route_drc.rpt
set markers [count_markers $reports/10_route_drc.rpt]
set wiring [layout_wiring_faults]
puts "antenna violations $antennas, router markers $markers, wiring faults $wiring"

# Extraction drops the router's patches, so the database is written first.
save_stage 10_route

layout_extract $platform/rcx_patterns.rules
report_stage 10_route
report_scenes 10_route
