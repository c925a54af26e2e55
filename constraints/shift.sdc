# Scan shift mode of xcq_engine, in ps and fF

# Tester clocks
# The tester drives both clock ports from one 100 MHz source, so clk and hclk are timed together here and the
# lockup latches between their chain segments get setup and hold checks.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Scan is on
# The chains shift only while scan_en is high, so it is held high in this mode.
set_case_analysis 1 [get_ports scan_en]

# Functional period
# The bound on rst_n below follows the compute clock's functional period, 1000 ps in the 1.0 GHz grade and 1176 ps
# in the 850 MHz grade (CLK_PERIOD).
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 1000}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they get twice the derate.
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan ports
# A chain can start and end on either clock, so the scan ports are timed against both.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$compute -max 3000 $scan_inputs
set_input_delay {*}$compute -min 0 $scan_inputs
set_input_delay {*}$fabric -max 3000 -add_delay $scan_inputs
set_input_delay {*}$fabric -min 0 -add_delay $scan_inputs
set_output_delay {*}$compute -max 3000 $scan_outputs
set_output_delay {*}$compute -min 0 $scan_outputs
set_output_delay {*}$fabric -max 3000 -add_delay $scan_outputs
set_output_delay {*}$fabric -min 0 -add_delay $scan_outputs

# Functional ports
set compute_inputs [get_ports {in_valid in_data[*] out_ready}]
set compute_outputs [get_ports {in_ready out_valid out_data[*]}]
set_input_delay {*}$compute -max 3000 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max 3000 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric -max 3000 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 3000 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# Asynchronous reset
# rst_n stays asynchronous in this mode and enters through a two-flop synchronizer, so its path is bounded to one
# compute-clock period instead of a port budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
