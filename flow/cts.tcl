# Clock trees of clk and hclk, and repair at SS and FF

source flow/config.tcl
source flow/closing.tcl
set previous 7_scan
set tree_built 0
source flow/scenes.tcl
source flow/report.tcl
source flow/scan_common.tcl
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# Port buffers
# Every port that switches gets a buffer of its own. scan_en is held by case analysis in both modes, so
# buffer_ports leaves it out, and its buffer stands at the pin by name.
buffer_ports
set scan_enable_pin [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell $scan_enable_buffer -net [[[$block findBTerm scan_en] getNet] getName] \
  -buffer_name scan_enable_port -location [list \
    [expr {double([$scan_enable_pin xMin] + [$scan_enable_pin xMax]) / 2 / [$block getDbUnitsPerMicron]}] \
    [expr {double([$scan_enable_pin yMin] + [$scan_enable_pin yMax]) / 2 / [$block getDbUnitsPerMicron]}]]

# Memory clock pins
# The tree builder would put the memories on a macro tree of their own, clocked well before the registers that
# take their read data. Their clock pins leave the clock net here and are hung on the register tree below.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        dict lappend memory_clocks $inst [list $iterm $net]
        $iterm disconnect
      }
    }
  }
}

# Clock gates near their registers
# A gated branch of the tree starts at its clock gate, and the tree is balanced to its slowest branch. Each entry of
# the primitive store has a gate of 64 registers, which the placer spreads over about 90 um (half the perimeter of
# their box), because it keeps the multiplexer of each bit together. Such a gate drove a branch of about 13 buffers
# and 120 ps, and the tree came out 352 to 371 ps at SS, against 313 to 330 ps in release 2.0. Every gate whose
# registers spread wider than clock_gate_span, or number more than clock_gate_registers, is therefore cloned: its
# registers are cut at the median across the longer side of their box until each part fits, and each part gets a
# gate of its own with the same clock, enable and test inputs, at the centroid of its registers. The gates then drive
# their registers as a leaf buffer would, and the tree came out 298 to 331 ps. Parts of 30 um and any number of
# registers still left branches of two levels under a gate (347 to 372 ps).
proc gated_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }
  return $gates
}

proc sink_box {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_sinks {sinks span most} {
  lassign [sink_box $sinks] width height
  if {[llength $sinks] < 2 || ($width + $height <= $span && [llength $sinks] <= $most)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $most] [split_sinks [lrange $sorted $half end] $span $most]
}

proc centre {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

set span [expr {round($clock_gate_span * [$block getDbUnitsPerMicron])}]
set split 0
set clones 0
set test_nets {}
foreach gate [clock_gates $block] {
  set sinks [gated_sinks $gate]
  set parts [split_sinks $sinks $span $clock_gate_registers]
  if {[llength $parts] == 1} continue
  # Copies take plain names: an escaped bracket left in a name broke the sign-off's parasitics reader.
  set base [string map {\\ {} . _ [ _ ] _} [$gate getName]]
  centre $gate [lindex $parts 0]
  set part 0
  foreach sinks [lrange $parts 1 end] {
    incr part
    set clone [odb::dbInst_create $block [$gate getMaster] "${base}_part$part"]
    # The test input hangs on the scan enable's tree, whose nets are dont_touch; each is released for the
    # connection only.
    foreach iterm [$gate getITerms] {
      set input [$iterm getNet]
      if {[$iterm isOutputSignal] || $input eq "NULL"} continue
      set held [$input isDoNotTouch]
      $input setDoNotTouch 0
      [$clone findITerm [[$iterm getMTerm] getName]] connect $input
      $input setDoNotTouch $held
      if {[[$iterm getMTerm] getName] eq "SE"} {
        dict set test_nets $input 1
      }
    }
    set net [odb::dbNet_create $block "${base}_part${part}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    centre $clone $sinks
    incr clones
  }
  incr split
}
puts "clock gates split by the spread of their registers: $split, into $clones more gates"

global_connect
detailed_placement

# Trees
# Clock wires run on M5 and above, so the tree is planned with M5's resistance and not the platform's figure.
set_wire_rc -clock -layer $clock_wire_layer
layout_clock_trees $clock_tree_buffers $clock_root_buffer $clock_max_skew $clock_max_slew

# Root at the clk pin
# The tree builder's root buffer is legalized wherever the placement leaves room. On the layout of commit efb8811
# the clk root sat 22 um west of its pin, and every clk register was 9 ps later at SS and 14 ps later at FF than
# with the root under the pin, beyond the 10 ps that the stream registers may move. The root goes into the top row
# under the pin and is fixed there, so that the legalization moves its neighbours instead.
set top_row 0
foreach row [$block getRows] {
  set top_row [expr {max($top_row, [lindex [$row getOrigin] 1])}]
  set row_x [lindex [$row getOrigin] 0]
  set site_width [[$row getSite] getWidth]
}
set pin [[$block findBTerm clk] getBBox]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set root [$iterm getInst]
  set x [expr {([$pin xMin] + [$pin xMax] - [[$root getMaster] getWidth]) / 2}]
  $root setLocation [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}] $top_row
  $root setPlacementStatus FIRM
  puts "clk root [$root getName] fixed under its pin"
}

# Gates with a buffer of their own
# The tree builder gives a gate whose cell is too weak for its registers a buffer of its own below it, and on the
# first layouts of release 2.1 the registers of 29 such gates were the latest of clk, one level behind the rest.
# That buffer goes, and the gate drives its registers at the largest plain size of its Vt.
set unbuffered 0
foreach gate [clock_gates $block] {
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set below [[$buffer findITerm Y] getNet]
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  $gate swapMaster [[ord::get_db] findMaster [regsub {^ICGx[0-9A-Za-z]+_} [[$gate getMaster] getName] ${clock_gate_strongest}_]]
  incr unbuffered
}
puts "clock gates that lost a buffer of their own: $unbuffered"

# Memories on the register tree
# Each memory gets a buffer of its own, of the leaf buffers' size, fed by the net that feeds the nearest leaf
# buffer of the ungated tree, so that it is clocked with the registers around it.
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# The port at the root of a clock net, through buffers only; empty behind a clock gate or any other cell
proc ungated_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [driver $net]
    if {$iterm eq "" || ![is_buffer [$iterm getInst]]} {
      return ""
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  set iterm [driver $clock_net]
  if {$iterm eq "" || ![is_buffer [$iterm getInst]]} continue
  set leaf [$iterm getInst]
  if {[dict exists $leaves $leaf]} continue
  dict set leaves $leaf [ungated_root [[$leaf findITerm A] getNet]]
}

set hung 0
dict for {inst pins} $memory_clocks {
  lassign [lindex $pins 0] first_iterm port_net
  set port [[lindex [$port_net getBTerms] 0] getName]
  set pin_box [$first_iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 0
  dict for {leaf root} $leaves {
    if {$root ne $port} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no ungated leaf buffer of $port for [$inst getName]"
  }
  set name "clock_[string map {. _} [$inst getName]]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s beside %s, %.1f um away" [$inst getName] $name [$nearest getName] \
    [expr {double($best) / [$block getDbUnitsPerMicron]}]]
  incr hung
}
global_connect
detailed_placement
puts "memories hung on the register tree: $hung"
layout_balance_clock_trees $clock_max_skew

# Scan chains in clock-leaf order
source flow/scan_order.tcl

# Test enables of the copies
# Each copy takes its test input from the net of the scan enable's tree that feeds the gate it copies, so such a
# net can drive far more pins than scan_buffer_fanout: the shell ring's gate became about 200 copies, whose test
# inputs broke the slew limit by up to 422% at the routed ECO. The loads of such a net are grouped by place, each
# group behind a buffer of its own, as the stitch builds the tree. This comes after the trees, because the same
# buffers put in before them left the tree builder with a clk tree 65 ps later.
set enable_buffers 0
set enable_drivers 0
dict for {net unused} $test_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[center [$iterm getInst]]]
    }
  }
  if {[llength $loads] <= $scan_buffer_fanout} continue
  $net setDoNotTouch 0
  foreach group [split_groups $loads $scan_buffer_fanout] {
    set name "scan_enable_gates_$enable_buffers"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_master] $name]
    set group_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    set xs {}
    set ys {}
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $group_net
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $group_net setDoNotTouch 1
    incr enable_buffers
  }
  # The group buffers spread over the copies' whole area, and behind a BUFx4f the net's far inputs reached 0.330
  # ns at SS against the 0.32 ns limit, so the net's own driver takes the port buffer's size.
  set source [driver $net]
  if {$source ne "" && [[[$source getInst] getMaster] getName] eq $scan_buffer_master} {
    set inst [$source getInst]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $scan_enable_buffer]
    $inst setDoNotTouch 1
    incr enable_drivers
  }
  $net setDoNotTouch 1
}
global_connect
detailed_placement
puts "scan enable buffers for the copies' test inputs: $enable_buffers, drivers upsized: $enable_drivers"

# Port budgets now count from the mean arrival at the registers.
read_constraints 1

# Repair at both corners
# scan_en is constant in both modes; its nets are repaired for slew with those of the other ports.
estimate_parasitics -placement
layout_repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/8_cts_placement.rpt

estimate_parasitics -placement
report_stage 8_cts
report_scenes 8_cts

save_stage 8_cts
