# Routing

source flow/config.tcl
set previous 8_cts
source flow/load.tcl
source flow/report.tcl
read_constraints
set_dont_use $layout_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
estimate_parasitics -global_routing
repair_timing -setup -hold
detailed_placement

detailed_route -output_drc $reports/9_route_drc.rpt
report_stage 9_route

save_stage 9_route
