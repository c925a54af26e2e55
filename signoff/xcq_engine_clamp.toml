# Release 1.1: the clamp flags, as a functional ECO on release 1.0's final database. The patched copy of the
# sources and its netlist come from make eco-synth, the ECO's layout from make eco.
include = "signoff/xcq_engine.limits.toml"
design = "build/eco_clamp/design.json"

[files]
synth = "build/eco_clamp/synth/xcq_engine.v"
def = "build/eco_clamp/results/12_final.def"
gds = "build/eco_clamp/results/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The counter wrap needs 16,640 points after a reset, 1.77 million clk cycles. Gate-level simulation repeats every
# run of design.json eight times at about 350 ns of simulated time a second, which would take this run over an hour
# each time, so it stands here, where the bench and the mutants take it.
[[extra_bench]]
top = "xcq_engine_tb"
files = ["build/eco_clamp/src/tb/xcq_bench_host.sv", "build/eco_clamp/src/tb/xcq_engine_tb.sv"]
plusargs = ["+test=wrap +case_root=build/eco_clamp/src/tests/cases"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the 16 chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from hclk to clk flops; they are transparent only in shift mode"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the bus slave treats NONSEQ and SEQ alike and answers IDLE and BUSY with OKAY, so only htrans[1] is read"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_rst_sync.first_stage"]
reason = "rst_n is asynchronous and enters the compute clock through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.compute_rst_n"]
to = ["u_reset.u_hclk_sync.first_stage"]
reason = "the compute reset, stretched to 8 clk cycles, reaches hclk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_tag", "u_bridge.epoch", "u_bridge.acknowledge_tag"]
reason = "the bridge's request tag and epoch go to clk, and its acknowledge tag to hclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_register", "u_bridge.held_row", "u_bridge.held_word", "u_bridge.held_write", "u_bridge.held_write_data", "u_bridge.held_epoch"]
reason = "the held request stays still from its tag toggle until the acknowledge returns, and the clk half takes it only when the synchronized request tag differs from its acknowledge tag"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_data", "u_bridge.response_error"]
reason = "the response stays still from the acknowledge toggle until the next request, and the hclk half takes it only when the synchronized acknowledge tag equals its request tag"

[power]
workload = "+test=workload +case_root=build/eco_clamp/src/tests/cases"

# Against release 1.0's final layout: ports, pins and their order, the outline, every placed cell and the clock
# trees stay.
[frozen]
start = "build/xcq_engine/results/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_128399_", "_139973_", "_139873_", "_139872_", "_139845_", "_128362_", "_128486_", "_128485_", "_145289_",
  "u_kernel.batch_flags*", "u_kernel.energy_flags*"]
reason = "the nine gates are the old D logic of hrdata_q[8] and of queue_beat[96] and [97] in the four output queue entries (six AO32 and three NOR2), which the ECO sweeps because they drive nothing once those registers take their new cones; the four flops are the added batch and energy flags, new sinks of the clk tree on the nearest leaves of the kernel's branch"

# ECO targets
# The first trial with the whole plan added 189 cells (4 flops, 133 cone gates and 52 buffers that take the new
# loads off start nets), removed 9 and rerouted 372 nets, and moved none (run record 16). The bounds give the
# added cells and the rerouted nets about a tenth more, for the hold buffers and the refused reuses that a later
# plan may need, and none to the removed and moved cells: only the old D logic of the nine changed registers goes,
# and no start cell moves. The slew fix after the first whole run put a buffer on each of four long scan links, which
# that derivation left no room for: the fixed layout added 200 cells and rerouted 411 nets, 350 that the edit
# changed and 61 that the router moved around the new cells. The bound on rerouted nets is therefore 430, about a
# twentieth over that count.
[[goal]]
figure = "cells_added"
max = 210

[[goal]]
figure = "cells_removed"
max = 9

[[goal]]
figure = "nets_rerouted"
max = 430

[[goal]]
figure = "cells_moved"
max = 0

# Hand-off views of release 1.1, beside release 1.0's
[[rebuilt]]
committed = "views/release_1_1/xcq_engine.lef"
built = "build/eco_clamp/views/xcq_engine.lef"

[[rebuilt]]
committed = "views/release_1_1/xcq_engine_*.lib"
built = "build/eco_clamp/views/xcq_engine_*.lib"

# The project's own layout checks, each on the ECO's final database damaged by one of its cases. The make calls
# take the built database, slot table and abstract as they are, so that no step is run again in the copy.
[[fault]]
name = "slice_register_moved"
build = "make eco-fault-layout-damage CHECK_CASE=tests/cases/slices_moved.tcl"
command = "make eco-fault-check-slices"
says = "FAIL slot_distance"
needs = ["build/eco_clamp/results/12_final.odb", "build/eco_clamp/layout_checks/slots/5_slices.tsv"]

[[fault]]
name = "slice_bits_swapped"
build = "make eco-fault-layout-damage CHECK_CASE=tests/cases/slices_swapped.tcl"
command = "make eco-fault-check-slices"
says = "FAIL bit_order"
needs = ["build/eco_clamp/results/12_final.odb", "build/eco_clamp/layout_checks/slots/5_slices.tsv"]

[[fault]]
name = "slvt_share"
build = "make eco-fault-layout-damage CHECK_CASE=tests/cases/vt_slvt_swap.tcl"
command = "make eco-fault-check-vt"
says = "FAIL slvt"
needs = ["build/eco_clamp/results/12_final.odb"]

[[fault]]
name = "weak_clock_tree"
build = "make eco-fault-layout-damage CHECK_CASE=tests/cases/clocks_weak_tree.tcl"
command = "make eco-fault-check-clocks"
says = "FAIL insertion"
needs = ["build/eco_clamp/results/12_final.odb"]

[[fault]]
name = "pin_moved"
build = "make eco-fault-layout-damage CHECK_CASE=tests/cases/floorplan_moved_pin.tcl"
command = "make eco-fault-check-routed"
says = "FAIL pin_plan"
needs = ["build/eco_clamp/results/12_final.odb"]

[[fault]]
name = "memory_moved"
build = "make eco-fault-layout-damage CHECK_CASE=tests/cases/floorplan_moved_memory.tcl"
command = "make eco-fault-check-routed"
says = "FAIL memory_place"
needs = ["build/eco_clamp/results/12_final.odb"]

[[fault]]
name = "reserved_track_obstructed"
build = "make eco-fault-lef-damage CHECK_CASE=tests/cases/lef_blocked.tcl"
command = "make eco-fault-check-lef"
says = "FAIL m7_reserved"
needs = ["build/eco_clamp/results/12_final.odb", "build/eco_clamp/views/xcq_engine.lef"]
