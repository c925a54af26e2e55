# A scan flop of chain 5 cut off from the flop before it
# stage: placed
# expect: FAIL chains: 16 chains traced {chain 5 breaks

set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[5]}] getNet]
for {set step 0} {$step < 10} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
