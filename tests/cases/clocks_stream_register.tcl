# The register behind out_data[0] taken off its leaf and clocked from the root buffer's net
# expect: FAIL stream_skew

set net [[$block findBTerm {out_data[0]}] getNet]
while 1 {
  set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} break
  set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
}
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[lindex [lmap iterm [$root getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
set clock_pin [$inst findITerm CLK]
puts "[$inst getName] from [[$clock_pin getNet] getName] to [$root_net getName]"
$clock_pin disconnect
$clock_pin connect $root_net
