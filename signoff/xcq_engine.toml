include = "signoff/xcq_engine.limits.toml"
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

# The counter wrap needs 16,640 points after a reset, 1.77 million clk cycles. Gate-level simulation repeats every
# run of design.json eight times at about 350 ns of simulated time a second, which would take this run over an hour
# each time, so it stands here, where the bench and the mutants take it.
[[extra_bench]]
top = "xcq_engine_tb"
files = ["tb/xcq_bench_host.sv", "tb/xcq_engine_tb.sv"]
plusargs = ["+test=wrap"]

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
workload = "test=workload"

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
