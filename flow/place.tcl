# Global placement

source flow/config.tcl
set previous 5_slices
source flow/load.tcl
source flow/report.tcl
read_constraints
set_dont_use $layout_dont_use

# scan_en gets its own tree once the chains are stitched, so placement leaves its net alone.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

layout_global_placement $place_density $place_seed

estimate_parasitics -placement
report_stage 6_place

save_stage 6_place
