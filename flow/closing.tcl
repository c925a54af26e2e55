# Settings of the stages from the clock tree to the final database

# Ports
set scan_enable_buffer BUFx12f_ASAP7_75t_L

# Clock tree
set clock_ports {clk hclk}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The tree builder takes no BUFx4. On the netlist of the end-marker hold it set BUFx4 repeaters of fanout 1 into the
# upper levels, and the tree came out 368 to 393 ps at SS, about 40 ps later than the stream registers may move;
# with BUFx8 and BUFx12 alone it came out 319 to 342 ps. The routed ECO still sizes leaves over all three.
set clock_tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
# A clock gate's registers at most: their spread, half the perimeter of their box in um, and their number
set clock_gate_span 20
set clock_gate_registers 16
set clock_gate_strongest ICGx5
# Plain sizes of a clock gate, smallest first, which the routed ECO steps down where its registers are early
set clock_gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5}

# Timing repair, in ps
# The hold margin covers what flat timing at a top takes from hold inside a block (up to 6 ps) and the gap between
# the flow's timing and sign-off's.
set setup_margin 10
set hold_margin 10

# Fill
# Decap cells are left out, because those placed after routing can break spacing to the wires.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
