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
  set model $views/${design}_$view.lib
  write_timing_model -scene func_$view -library_name ${design}_$view $model

  # Operating conditions of the corner
  # The model comes out with the timer's default conditions (0.7 V, 25 C) at either corner, so the nominal
  # figures, the supply and the operating conditions are taken over from the kit's library of the same corner.
  set handle [open [lindex [dict get $libraries $view] 0]]
  set kit [read $handle]
  close $handle
  if {![regexp {operating_conditions\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $kit -> conditions body]} {
    error "no operating conditions in the kit's library of the $view corner"
  }
  foreach key {process temperature voltage} {
    regexp "\\m$key\\s*:\\s*(\[-0-9.\]+)" $body -> figure($key)
  }

  set handle [open $model]
  set text [read $handle]
  close $handle
  set group "nom_voltage : $figure(voltage);\n\n  operating_conditions($conditions) {\n"
  foreach key {process temperature voltage} {
    append group "    $key : $figure($key);\n"
  }
  append group "  }\n  default_operating_conditions : $conditions;"
  set edits [list \
    {nom_process : [^;]*;} "nom_process : $figure(process);" \
    {nom_temperature : [^;]*;} "nom_temperature : $figure(temperature);" \
    {nom_voltage : [^;]*;} $group \
    {voltage_map\("VDD", [^)]*\)} "voltage_map(\"VDD\", $figure(voltage))"]
  if {[regexp {operating_conditions} $text]} {
    error "$model has operating conditions of its own"
  }
  foreach {pattern replacement} $edits {
    if {[regsub -all $pattern $text $replacement text] != 1} {
      error "$model: no single line matches $pattern"
    }
  }
  set handle [open $model w]
  puts -nonewline $handle $text
  close $handle
}
