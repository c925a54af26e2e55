# Global routing, and repair at SS and FF on its wires

source flow/config.tcl
source flow/closing.tcl
set previous 8_cts
source flow/scenes.tcl
source flow/report.tcl
set_dont_use $layout_dont_use

# Signals on M2 to M7, with two of every three M7 tracks. The route stops here if any gcell overflows.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/9_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes 9_grt_before_repair

repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/9_grt_placement.rpt

global_route -congestion_report_file $reports/9_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 9_grt
report_scenes 9_grt

save_stage 9_grt
