# Scan chains ordered by clock leaf, once the trees stand

source flow/scan_common.tcl
set domain [scan_flop_domains $block]
set dbu [$block getDbUnitsPerMicron]

# Clock arrivals in the shift mode at FF
# The constraints are read for the built tree only after this step, so the clocks of the shift mode are
# propagated here.
set_scene shift_fast
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene shift_fast -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin"
  }
  list $early $late
}

# Leaves and the tree above them
# A leaf is the buffer or clock gate that drives a flop's clock pin. Each clock cell keeps its parent and the
# spread between its late and early arrival, which the hold check gives back on the part of the tree that the
# launch and capture flops share.
set leaf_of {}
set parent_of {}
set spread {}
set leaf_times {}
dict for {inst clock} $domain {
  set leaf [[driver [[$inst findITerm CLK] getNet]] getInst]
  dict set leaf_of $inst $leaf
  dict lappend leaf_times $leaf [clock_arrival [$inst getName]/CLK $clock]
  set cell $leaf
  while {$cell ne "" && ![dict exists $parent_of $cell]} {
    set gated [string match ICG* [[$cell getMaster] getName]]
    lassign [clock_arrival [$cell getName]/[expr {$gated ? "GCLK" : "Y"}] $clock] early late
    dict set spread $cell [expr {$late - $early}]
    set input [driver [[$cell findITerm [expr {$gated ? "CLK" : "A"}]] getNet]]
    set parent [expr {$input eq "" ? "" : [$input getInst]}]
    dict set parent_of $cell $parent
    set cell $parent
  }
}
set leaf_early {}
set leaf_late {}
dict for {leaf times} $leaf_times {
  dict set leaf_early $leaf [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 0 }]] / [llength $times]}]
  dict set leaf_late $leaf [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 1 }]] / [llength $times]}]
}

set ancestry {}
proc ancestors {cell} {
  if {![dict exists $::ancestry $cell]} {
    set line {}
    for {set up $cell} {$up ne ""} {set up [dict get $::parent_of $up]} {
      lappend line $up
    }
    dict set ::ancestry $cell $line
  }
  dict get $::ancestry $cell
}

# How much later the capture leaf's clock arrives than the launch leaf's, as the hold check sees it: the capture's
# late arrival less the launch's early one, less the spread at the last clock cell that both share
proc lateness {launch capture} {
  set shared 0.0
  set above [ancestors $capture]
  foreach cell [ancestors $launch] {
    if {$cell in $above} {
      set shared [dict get $::spread $cell]
      break
    }
  }
  expr {[dict get $::leaf_late $capture] - [dict get $::leaf_early $launch] - $shared}
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Chains as stitched
# Each chain is read back from its scan_out gate along the SI pins, through its lockup latch, to the net that the
# scan_in port drives through its buffer.
proc stitched_chain {block chain} {
  set net [[[$block findInst scan_out_gate_$chain] findITerm A] getNet]
  set flops {}
  set latch ""
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} break
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      set latch $inst
      set net [[$inst findITerm D] getNet]
    } else {
      break
    }
  }
  set port $net
  while {![llength [$port getBTerms]]} {
    set iterm [driver $port]
    if {$iterm eq "" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      error "chain $chain does not start at scan_in\[$chain\]"
    }
    set port [[[$iterm getInst] findITerm A] getNet]
  }
  if {[[lindex [$port getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    error "chain $chain does not start at scan_in\[$chain\]"
  }
  list $net [lreverse $flops] $latch
}

# Leaf changes, late links with their lateness, and the scan-link wire of one chain
proc link_figures {order latch} {
  set changes 0
  set late 0
  set lateness 0.0
  set length 0
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set from [$previous findITerm QN]
      if {$latch ne "" && [dict get $::domain $previous] ne [dict get $::domain $inst]} {
        incr length [distance [pin_point $from] [pin_point [$latch findITerm D]]]
        set from [$latch findITerm Q]
      }
      incr length [distance [pin_point $from] [pin_point [$inst findITerm SI]]]
      set launch [dict get $::leaf_of $previous]
      set capture [dict get $::leaf_of $inst]
      if {$launch ne $capture} {
        incr changes
        set step [lateness $launch $capture]
        if {$step > $::scan_order_tolerance} {
          incr late
          set lateness [expr {$lateness + $step}]
        }
      }
    }
    set previous $inst
  }
  list $changes $late $lateness [expr {double($length) / $::dbu}]
}

# Walk through one clock domain's flops of a chain
# Each leaf's flops form a group, which the walk visits at once, nearest flop first. The next group is taken from a
# window of the serpentine that the stitch follows (north through the west half of the chain's strip, south through
# its east half), so that no group is left behind to be fetched with a long link at the chain's end. Within the
# window the nearest group wins, where each ps by which it would make the capture clock later than the tolerance
# counts as scan_order_lateness_weight um of distance.
proc leaf_walk {flops start} {
  if {![llength $flops]} {
    return {}
  }
  set xs [lsort -integer [lmap inst $flops { lindex [center $inst] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set top [[[ord::get_db_block] getCoreArea] yMax]
  set window [expr {round($::scan_order_window * $::dbu)}]

  set groups {}
  foreach inst $flops {
    dict lappend groups [dict get $::leaf_of $inst] $inst
  }
  set key {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set y [expr {$sum_y / [llength $members]}]
    dict set key $leaf [expr {$sum_x / [llength $members] < $middle ? $y : 2 * $top - $y}]
  }

  set order {}
  set here $start
  set current ""
  set weight [expr {$::scan_order_lateness_weight * $::dbu}]
  while {[dict size $key]} {
    set lowest [tcl::mathfunc::min {*}[dict values $key]]
    set best ""
    dict for {leaf position} $key {
      if {$position > $lowest + $window} continue
      set cost [tcl::mathfunc::min {*}[lmap inst [dict get $groups $leaf] { distance $here [center $inst] }]]
      if {$current ne ""} {
        set cost [expr {$cost + $weight * max(0.0, [lateness $current $leaf] - $::scan_order_tolerance)}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set members [dict get $groups $best]
    while {[llength $members]} {
      set pick 0
      set closest ""
      set index 0
      foreach inst $members {
        set reach [distance $here [center $inst]]
        if {$closest eq "" || $reach < $closest} {
          set closest $reach
          set pick $index
        }
        incr index
      }
      lappend order [lindex $members $pick]
      set here [center [lindex $members $pick]]
      set members [lreplace $members $pick $pick]
    }
    dict unset key $best
    set current $best
  }
  return $order
}

# New order and stitch
set figures [open $reports/8_cts_scan_order.txt w]
puts $figures "chain flops leaves changes_before changes_after late_before late_after lateness_before_ps lateness_after_ps wire_before_um wire_after_um"
set chain_report [open $reports/8_cts_scan_chains.txt w]
set totals [lrepeat 8 0]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [stitched_chain $block $chain] start_net stitched latch
  set before [link_figures $stitched $latch]

  set fabric {}
  set compute {}
  foreach inst $stitched {
    if {[dict get $domain $inst] eq "hclk"} {
      lappend fabric $inst
    } else {
      lappend compute $inst
    }
  }
  set source [driver $start_net]
  if {$source eq ""} {
    set box [[lindex [$start_net getBTerms] 0] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set start [pin_point $source]
  }
  set fabric [leaf_walk $fabric $start]
  set compute [leaf_walk $compute [expr {[llength $fabric] ? [center [lindex $fabric end]] : $start}]]
  set order [clear_ends $chain $fabric $compute]
  if {[lsort $order] ne [lsort $stitched]} {
    error "chain $chain lost or gained flops in the new order"
  }

  set previous_net $start_net
  set previous_inst ""
  foreach inst $order {
    if {$previous_inst ne "" && [dict get $domain $previous_inst] ne [dict get $domain $inst]} {
      foreach pin {D CLK} net [list $previous_net [[$previous_inst findITerm CLK] getNet]] {
        [$latch findITerm $pin] disconnect
        [$latch findITerm $pin] connect $net
      }
      $latch setLocation {*}[center $previous_inst]
      $latch setPlacementStatus PLACED
      set previous_net [[$latch findITerm Q] getNet]
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous_net} {
      $scan_input disconnect
      $scan_input connect $previous_net
    }
    set previous_net [[$inst findITerm QN] getNet]
    set previous_inst $inst
  }

  # The scan_out gate and the buffer that it drives follow the new end.
  set gate [$block findInst scan_out_gate_$chain]
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $previous_net
  foreach iterm [[[$gate findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  foreach inst [list $gate $buffer] {
    $inst setLocation {*}[center $previous_inst]
    $inst setPlacementStatus PLACED
  }

  set after [link_figures $order $latch]
  set leaves [llength [lsort -unique [lmap inst $order { dict get $leaf_of $inst }]]]
  set line [list $chain [llength $order] $leaves]
  foreach index {0 1 2 3} {
    lappend line [lindex $before $index] [lindex $after $index]
  }
  puts $figures [format "%5d %5d %6d %14d %13d %11d %10d %18.1f %17.1f %14.1f %13.1f" {*}$line]
  set totals [lmap total $totals value [lrange $line 3 end] { expr {$total + $value} }]
  puts $chain_report [chain_report_line $chain $order]
}
puts $figures [format "%5s %5d %6s %14d %13d %11d %10d %18.1f %17.1f %14.1f %13.1f" all [dict size $domain] "" {*}$totals]
puts $figures "A late link changes leaf and has its capture clock more than $scan_order_tolerance ps after its launch clock,"
puts $figures "counting the derates on the part of the tree that the two flops do not share."
close $figures
puts $chain_report "lockup latches $lockups"
close $chain_report

detailed_placement
