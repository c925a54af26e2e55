# Clock tree

source flow/config.tcl
set previous 7_scan
source flow/load.tcl
source flow/report.tcl
read_constraints
set_dont_use $layout_dont_use

# The tree is built of LVT buffers, and its wires are estimated on M5, where they run.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L

# Port budgets count from the tree's mean arrival from here on, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

estimate_parasitics -placement
repair_timing -setup -hold
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_cts

save_stage 8_cts
