# Hand-off views of the final database: the abstract, netlist, parasitics and constraints, or the timing view of
# one corner

source flow/config.tcl
source flow/closing.tcl
set previous 12_final
set view $::env(VIEW)
set views $::env(VIEWS_DIR)
file mkdir $views

# A timing view counts the port drivers into every arc, so it is timed in the functional mode alone, from a copy
# of the constraints without them. The other views take both modes as they are.
if {$view ne "abstract"} {
  set modes {func}
  set corners [list $view]
  set handle [open $::env(SDC_FUNC)]
  set lines [split [read $handle] "\n"]
  close $handle
  set copy $views/${design}_$view.sdc.in
  set handle [open $copy w]
  puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
  close $handle
  set sdc_files [dict create func $copy]
}
source flow/scenes.tcl

set rules $platform/rcx_patterns.rules
if {$view eq "abstract"} {
  source flow/abstract.tcl
  write_verilog -remove_cells [concat $tap_cell $filler_cells] $views/$design.v
  extract_parasitics -ext_model_file $rules
  write_spef $views/$design.spef
  layout_write_mode_sdc func $views/${design}_func.sdc
  layout_write_mode_sdc shift $views/${design}_shift.sdc
} else {
  file delete $copy
  layout_extract $rules
  write_timing_model -scene func_$view -library_name ${design}_$view $views/${design}_$view.lib
}
