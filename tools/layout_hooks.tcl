# Layout hooks: the steps of flow/ that use laypnr's own commands or options, each behind a procedure.
# The stages in flow/ call only OpenROAD commands and these procedures; another OpenROAD-based tool takes
# laypnr's place with a hooks file of its own (LAYOUT_HOOKS in tools.mk).

# Global placement with a fixed seed, so that a rerun gives the same placement
proc layout_global_placement {density seed} {
  global_placement -timing_driven -density $density -random_seed $seed
}

# Clock trees with a skew and a sink slew bound, buffers only, balanced without regard to the data paths: the
# timing-driven build made the 1.0 GHz tree 39 ps later at the same placement
proc layout_clock_trees {buffers root_buffer max_skew max_slew} {
  clock_tree_synthesis -no_timing -buf_list $buffers -root_buf $root_buffer -no_inverters \
    -max_skew $max_skew -max_sink_slew $max_slew
}

# Skew repair after cells have joined the trees by hand
proc layout_balance_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# Skew repair on the routed database: the trees are evened out against the extracted wires, rerouted and
# extracted again, and a round is kept only where skew falls and the worst slack holds; up to four rounds, and
# rounds that are made again do not count
proc layout_balance_routed_clock_trees {max_skew rules drc_report} {
  repair_clock_tree -max_skew $max_skew -rounds 4 -more_rounds -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $drc_report]
}

# Slew, capacitance and fanout repair, nets of ports held by case analysis included
proc layout_repair_design {} {
  repair_design -case_ports
}

# Parasitics extracted from the routed wires, with coupling folded into ground for timing
proc layout_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Timing repair on the routed database: resizing and buffering, incremental routing and extraction
proc layout_repair_routed {setup_margin hold_margin rules drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
}

# Design-rule check of the routed wires without routing, into a report
proc layout_route_check {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

# Opens and unrouted nets of the routed database: their number
proc layout_wiring_faults {} {
  return [check_wiring]
}

# The constraints of one mode, as the session holds them
proc layout_write_mode_sdc {mode file} {
  write_sdc -mode $mode $file
}
