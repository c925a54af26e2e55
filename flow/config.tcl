# Settings of the xcq_engine layout, by stage

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(THREADS)
# The layout tool's own steps, as procedures (layout_*)
source $::env(LAYOUT_HOOKS)

# Kit
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set memories {fakeram_256x64 fakeregfile_128x64 fakeram7_256x256 fakeregfile_64x64 fakeram_256x128}

# Floorplan
# The outline and the memories were frozen with the RTL at commit d58eea3, so a later netlist moves neither.
# Die edges sit 1.728 um (9 groups of three M7 tracks, 32 sites) from the core in x and 2.16 um (8 rows) in y,
# so the M7 track groups and the sites line up with the die's origin.
set die_area {0 0 271.296 172.800}
set core_area {1.728 2.160 269.568 170.640}
# Instance, orientation and lower-left corner in die coordinates (um)
set memory_placement {
  u_density_0.u_macro    MY  15.116 127.440
  u_density_1.u_macro    MY  15.116   2.160
  u_kernel_table.u_macro MY  40.460  86.400
  u_points.u_macro       MY  39.700   2.160
  u_basis.u_macro        MY 173.930  43.200
  u_potential_0.u_macro  R0 242.844  88.560
  u_potential_1.u_macro  R0 261.180  88.560
  u_potential_2.u_macro  R0 242.844  49.680
  u_potential_3.u_macro  R0 261.180  49.680
}
set macro_halo_x 2.16
set macro_halo_y 1.08
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# The pin plan keeps clear of the M5 and M6 straps, so both stages read these.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_m8_pitch 5.4
set m6_m8_offset 1.0
set m6_width 0.288

# Pins
# Bit 0 of a bus is its southern or western pin. West and east groups are centred on the core's middle, and each
# scan chain's pair on the middle of its sixteenth of the core's width.
set east_west_pin_layer M6
set north_south_pin_layer M5
set west_pins {in_valid in_ready in_data}
set east_pins {out_valid out_ready out_data}
set fabric_pins {hwdata haddr htrans hsize hwrite hsel hready hclk hresetn hreadyout hresp hrdata}
set fabric_pins_centre 66.0
set compute_clock_pins {rst_n clk}
set scan_pins {scan_in scan_out}
# Spacing of a pin to a supply strap, the kit's rule for wires wider than minimum on M5 and M6
set pin_strap_spacing 0.072

# Constraints
# rst_n has no port budget, since set_max_delay bounds it as an asynchronous input.
set asynchronous_inputs {rst_n}
set fabric_ports h*

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
# One M7 track in three stays empty for the fabric above the engine. Tracks are 0.064 um apart from x = 0.016,
# and the third of each group of three (x = 0.144 + 0.192 k) is reserved.
set m7_pitch 0.064
set m7_offset 0.016
set m7_group 0.192
set m7_reserved_offset 0.144
set m7_wire 0.032

# Scan
set scan_chains 16
set scan_flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_L$}
set scan_flop_master SDFHx%s_ASAP7_75t_L
set lockup_master DLLx1_ASAP7_75t_L
set scan_buffer_master BUFx4f_ASAP7_75t_L
set scan_buffer_fanout 24
# Order after the clock tree: tolerance in ps, window in um, weight in um per ps
set scan_order_tolerance 4.0
set scan_order_window 60.0
set scan_order_lateness_weight 2.0

# Bit slices
# Every register of a lane goes into its lane's band. Of the scatter unit, the pipeline stages of each bank and
# its adder go into the bank's band, and the queues stay free.
set slice_lane_pattern {^u_sequencer\.lane\[([0-9]+)\]\.u_lane\.}
set slice_scatter_pattern {^u_scatter\.bank\[([0-9]+)\]\.(u_adder\.)?stage[0-9]+_}
set slice_gap 4.0
set scatter_width 16.0

# Global placement
# The kit's smallest cells crowd the pins, plain flops and latches come only from the scan steps, and the
# negative-edge flops have no place in this design. Flops stay LVT, so that SLVT goes on the logic of the paths
# that need it. Clock gates keep the Vt that synthesis gave them, as in release 1.1: in LVT alone the tree came out
# 24 ps later at the stream registers.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* SDFH*_SL}
set place_density 0.62
set place_seed 1
