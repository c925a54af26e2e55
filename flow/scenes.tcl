# Libraries at SS and FF, the previous stage's database and the constraints of both modes

# Each mode is timed at both corners, so the scenes are func_slow, func_fast, shift_slow and shift_fast. The
# memories have one typical view, which serves both corners. A script that needs other modes, corners or
# constraints, or comes before the tree, sets these beforehand.
if {![info exists modes]} {
  set modes {func shift}
}
if {![info exists corners]} {
  set corners {slow fast}
}
if {![info exists sdc_files]} {
  set sdc_files [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
}
if {![info exists tree_built]} {
  set tree_built 1
}
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    lappend scenes ${mode}_$corner
  }
}

proc corner_libraries {process} {
  set libraries {}
  foreach vt {LVT SLVT} {
    lappend libraries $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    lappend libraries $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend libraries $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
  }
  foreach memory $::memories {
    lappend libraries $::platform/lib/NLDM/$memory.lib
  }
  return $libraries
}

set libraries {}
foreach corner $corners {
  dict set libraries $corner [corner_libraries [dict get {slow SS fast FF} $corner]]
}
foreach library [lsort -unique [concat {*}[dict values $libraries]]] {
  read_liberty $library
}

read_db $results/$previous.odb

# Before the tree the port budgets count from the clock ports, and after it from the mean arrival at the
# registers, so the constraints are read again once the tree stands.
proc read_constraints {{tree_built 1}} {
  set ::clock_tree_built $tree_built
  foreach mode $::modes {
    read_sdc -mode $mode [dict get $::sdc_files $mode]
  }
  source $::platform/setRC.tcl
}

read_constraints $tree_built
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
  }
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Markers in a report of the router's checker
proc count_markers {file} {
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# Setup and hold in each scene, and the clock trees
proc report_scenes {name} {
  set report [open $::reports/${name}_scenes.txt w]
  foreach scene $::scenes {
    foreach {side check} {max setup min hold} {
      puts $report [format "%-10s %-5s wns_ps %8.1f tns_ps %10.1f" $scene $check \
        [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
    }
  }
  close $report
  foreach scene $::scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > $::reports/${name}_${scene}_setup.txt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end > $::reports/${name}_${scene}_hold.txt
  }
  report_clock_latency > $::reports/${name}_clocks.txt
  report_clock_skew >> $::reports/${name}_clocks.txt
  report_clock_skew -hold >> $::reports/${name}_clocks.txt
}
