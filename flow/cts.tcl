# Clock trees of clk and hclk, and repair at SS and FF

source flow/config.tcl
source flow/closing.tcl
set previous 7_scan
set tree_built 0
source flow/scenes.tcl
source flow/report.tcl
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
# A gated branch of the tree starts at its clock gate, and the tree is balanced to its slowest branch. A gate far
# from its registers adds levels to its branch and so insertion delay to every register. Every gate that drives more
# than 64 registers is moved to the centroid of its registers and legalized.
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

set centred 0
foreach inst [clock_gates $block] {
  set sinks [gated_sinks $inst]
  if {[llength $sinks] <= 64} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  incr centred
}
detailed_placement
puts "clock gates moved to the centre of their registers: $centred"

# Trees
# Clock wires run on M5 and above, so the tree is planned with M5's resistance and not the platform's figure.
set_wire_rc -clock -layer $clock_wire_layer
layout_clock_trees $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew

# Memories on the register tree
# Each memory gets a buffer of its own, of the leaf buffers' size, fed by the net that feeds the nearest leaf
# buffer of the ungated tree, so that it is clocked with the registers around it.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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
