# Libraries at the SS corner, the previous stage's database and the functional constraints

foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

if {[info exists previous]} {
  read_db $results/$previous.odb
}

proc read_constraints {} {
  set ::clock_tree_built 0
  read_sdc $::env(SDC_FUNC)
  source $::platform/setRC.tcl
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
