# ECO rounds on the routed database, one script of eco/ after the other in name order

source flow/config.tcl
set previous 9_route
source flow/load.tcl
source flow/report.tcl
read_constraints
set_dont_use $layout_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

foreach script [lsort [glob -nocomplain eco/*.tcl]] {
  puts "ECO $script"
  source $script
}

report_stage 10_eco
save_stage 10_eco
