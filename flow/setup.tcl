# Netlist into the database

source flow/config.tcl
source flow/load.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

read_verilog $::env(NETLIST)
link_design $design
read_constraints

check_setup -verbose > $reports/1_setup_check.txt
report_design_area

save_stage 1_setup
