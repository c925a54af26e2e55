# Release 2.1: xcq_engine with clk at 1.0 GHz
include = ["signoff/xcq_engine_1ghz.limits.toml", "signoff/xcq_engine_common.toml"]
design = "design.json"

[files]
synth = "build/xcq_engine/synth/xcq_engine.v"
def = "build/xcq_engine/results/12_final.def"
gds = "build/xcq_engine/results/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 2.1's own targets. Hold keeps 6 ps at FF in both modes for what flat timing at a top takes from a path
# inside the block. The chip's power budget counts the standard cells from the sign-off's power run and each memory
# at the specification's figure (11.9 mW in all), in place of the memories' Liberty power.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[goal]]
figure = "chip_budget_mw"
value = "power_mw - macro_power_mw + 11.9"
max = 43.0

# Hand-off views, as committed and as built from the final layout
[[rebuilt]]
committed = "views/xcq_engine.lef"
built = "build/xcq_engine/views/xcq_engine.lef"

[[rebuilt]]
committed = "views/xcq_engine_*.lib"
built = "build/xcq_engine/views/xcq_engine_*.lib"

# The project's own layout checks, each on the final database damaged by one of its cases. The make calls take
# the built databases as they are (-o), so that no stage is run again in the copy.
[[fault]]
name = "slice_register_moved"
build = "make layout-damage CHECK_CASE=tests/cases/slices_moved.tcl"
command = "make -o build/xcq_engine/results/12_final.odb -o build/layout_checks/slots/5_slices.tsv check-slices"
says = "FAIL slot_distance"
needs = ["build/xcq_engine/results/12_final.odb", "build/layout_checks/slots/5_slices.tsv"]

[[fault]]
name = "slice_bits_swapped"
build = "make layout-damage CHECK_CASE=tests/cases/slices_swapped.tcl"
command = "make -o build/xcq_engine/results/12_final.odb -o build/layout_checks/slots/5_slices.tsv check-slices"
says = "FAIL bit_order"
needs = ["build/xcq_engine/results/12_final.odb", "build/layout_checks/slots/5_slices.tsv"]

[[fault]]
name = "slvt_share"
build = "make layout-damage CHECK_CASE=tests/cases/vt_slvt_swap.tcl"
command = "make -o build/xcq_engine/results/12_final.odb check-vt"
says = "FAIL slvt"
needs = ["build/xcq_engine/results/12_final.odb"]

[[fault]]
name = "weak_clock_tree"
build = "make layout-damage CHECK_CASE=tests/cases/clocks_weak_tree.tcl"
command = "make -o build/xcq_engine/results/12_final.odb check-clocks"
says = "FAIL insertion"
needs = ["build/xcq_engine/results/12_final.odb"]

[[fault]]
name = "pin_moved"
build = "make layout-damage CHECK_CASE=tests/cases/floorplan_moved_pin.tcl"
command = "make -o build/xcq_engine/results/12_final.odb check-routed"
says = "FAIL pin_plan"
needs = ["build/xcq_engine/results/12_final.odb"]

[[fault]]
name = "memory_moved"
build = "make layout-damage CHECK_CASE=tests/cases/floorplan_moved_memory.tcl"
command = "make -o build/xcq_engine/results/12_final.odb check-routed"
says = "FAIL memory_place"
needs = ["build/xcq_engine/results/12_final.odb"]

[[fault]]
name = "reserved_track_obstructed"
build = "make -o build/xcq_engine/results/12_final.odb -o build/xcq_engine/views/xcq_engine.lef lef-damage CHECK_CASE=tests/cases/lef_blocked.tcl"
command = "make -o build/xcq_engine/results/12_final.odb -o build/xcq_engine/views/xcq_engine.lef check-lef"
says = "FAIL m7_reserved"
needs = ["build/xcq_engine/results/12_final.odb", "build/xcq_engine/views/xcq_engine.lef"]
