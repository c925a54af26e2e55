# Whydah-XCQ engine, 1.0 GHz speed grade: the specification's limits for the hard macro

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2
fakeregfile_128x64 = 1.0
fakeregfile_64x64 = 0.5

[timing]
max_delay_ns = 1.0

# clk at 1.0 GHz, setup uncertainty 3% of the period; hclk and scan shift as at 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Stream and other port budgets as at 850 MHz: the specification gives them in time, not as a share of the period
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "lane_cycles_per_point"
value = "bench_cycles_per_point * bench_lanes"
max = 2310

[[goal]]
figure = "bench_lanes"
min = 2
max = 4

# Outline of release 1.0: die 271.296 x 172.800 um
[[goal]]
figure = "die_area_um2"
max = 46880
