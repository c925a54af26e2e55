# The leaf buffers of the input stream registers swapped for the weakest buffer of the kit
# expect: FAIL stream_latency

set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set swapped 0
foreach endpoint [get_fanout -from [get_ports {in_valid in_data[*] out_ready}] -endpoints_only -only_cells] {
  set clock_pin [[sta::sta_to_db_inst $endpoint] findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] swapMaster $weak
      incr swapped
    }
  }
}
puts "leaf buffers swapped: $swapped"
