# ECO on the routed database: the last timing and limit violations on extracted wires

source flow/config.tcl
source flow/closing.tcl
set previous 10_route
source flow/scenes.tcl
source flow/report.tcl
set_dont_use $layout_dont_use

set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_scenes 11_eco_before

set_routing_layers -signal $signal_layers -clock $clock_layers
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $reports/11_eco_drc.rpt]

detailed_route -check_only -output_drc $reports/11_eco_drc.rpt
set markers [count_markers $reports/11_eco_drc.rpt]
set wiring [check_wiring]
puts "router markers $markers, wiring faults $wiring"

save_stage 11_eco

extract_parasitics -for_timing -ext_model_file $rules
report_stage 11_eco
report_scenes 11_eco
