# Scan domains, synchronizer stages and the chain report, for the stitch and the order after the tree

proc plain {name} {
  string map {\\ {}} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock net, through buffers, inverters and clock gates
array set port_of_net {}
proc clock_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists ::port_of_net($net)]} {
    return $::port_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set iterm [driver $net]
    if {$iterm ne ""} {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[llength [$inst getITerms]] <= 4} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set port [clock_port [$input getNet]]
          }
        }
      }
    }
  }
  set ::port_of_net($net) $port
  return $port
}

# Scan flops by clock domain, in the block's order
proc scan_flop_domains {block} {
  set domain {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk hclk}} {
      error "scan flop [$inst getName] has no clock from clk or hclk"
    }
    dict set domain $inst $port
  }
  return $domain
}

# Synchronizer first stages
# A flop whose data cone, a few gates deep, holds a flop of the other clock, rst_n or an input of the other clock
# is taken for a first stage, as is every flop of a synchronizer's first_stage register. No chain may end on one,
# since its output would then reach a port unsynchronized. These read the domains from ::domain.
proc port_domain {name} {
  if {$name in $::asynchronous_inputs} {
    return async
  }
  if {[string match $::fabric_ports $name]} {
    return hclk
  }
  return clk
}

proc is_first_stage {inst} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set own [dict get $::domain $inst]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[port_domain [$bterm getName]] ne $own} {
          return 1
        }
      }
      set iterm [driver $net]
      if {$iterm eq ""} continue
      set source [$iterm getInst]
      if {[dict exists $::domain $source]} {
        if {[dict get $::domain $source] ne $own} {
          return 1
        }
        continue
      }
      if {[[$source getMaster] isSequential]} continue
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# A list of flops of one chain with a flop that is not a first stage moved to its end, swapped with the last one
proc end_clear {order} {
  for {set i [expr {[llength $order] - 2}]} {$i >= 0 && [is_first_stage [lindex $order end]]} {incr i -1} {
    set candidate [lindex $order $i]
    if {[dict get $::domain $candidate] eq [dict get $::domain [lindex $order end]] && ![is_first_stage $candidate]} {
      set order [lreplace $order $i $i [lindex $order end]]
      set order [lreplace $order end end $candidate]
    }
  }
  return $order
}

# One line of a chain report; the scan shift simulation reads the chain lengths from these lines.
proc chain_report_line {chain order} {
  set domains [lmap inst $order { dict get $::domain $inst }]
  format "chain %2d: %5d flops, %4d on hclk, %s to %s" $chain [llength $order] \
    [llength [lsearch -all $domains hclk]] [plain [[lindex $order 0] getName]] [plain [[lindex $order end] getName]]
}

# The hclk flops, then the clk flops, with neither the chain's end nor the last hclk flop ahead of the lockup latch
# on a first stage: the first would reach a port unsynchronized, the second would hand its unsettled value to the
# clk flops.
proc clear_ends {chain fabric compute} {
  if {[llength $compute]} {
    set fabric [end_clear $fabric]
  }
  set order [end_clear [concat $fabric $compute]]
  if {[is_first_stage [lindex $order end]] || ([llength $fabric] && [llength $compute] && [is_first_stage [lindex $fabric end]])} {
    error "chain $chain can only end or leave hclk on a synchronizer's first stage"
  }
  return $order
}

# Items {object x y} cut in halves across the longer side of their box until each group has at most limit items
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]
}
