# ECO on the routed database: the last timing and limit violations on extracted wires

source flow/config.tcl
source flow/closing.tcl
set previous 10_route
source flow/scenes.tcl
source flow/report.tcl
set_dont_use $layout_dont_use

set rules $platform/rcx_patterns.rules
layout_extract $rules
report_scenes 11_eco_before

set_routing_layers -signal $signal_layers -clock $clock_layers
layout_repair_routed $setup_margin $hold_margin $rules $reports/11_eco_drc.rpt

layout_route_check $reports/11_eco_drc.rpt
set markers [count_markers $reports/11_eco_drc.rpt]
set wiring [layout_wiring_faults]
puts "router markers $markers, wiring faults $wiring"

save_stage 11_eco

layout_extract $rules
report_stage 11_eco
report_scenes 11_eco
