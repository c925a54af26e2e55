# ECO on the routed database: the last timing and limit violations on extracted wires

source flow/config.tcl
source flow/closing.tcl
set previous 10_route
source flow/scenes.tcl
source flow/report.tcl
set_dont_use $layout_dont_use

set rules $platform/rcx_patterns.rules
layout_extract $rules
report_scenes 11_eco_before

set_routing_layers -signal $signal_layers -clock $clock_layers

# Skew of the routed trees
# The tree is balanced on estimated wires; routed and extracted, the spread of clk at SS grew from 30 to 47 ps
# (the project's clock check on the layout of commit b8259d1). The trees are evened out on the extracted wires
# before the last timing repair.
# The bound lies under the project's bound of 35.3 ps for clk, since that check takes each
# sink midway between its early and late arrival.
set routed_clock_max_skew 20
layout_balance_routed_clock_trees $routed_clock_max_skew $rules $reports/11_eco_drc.rpt
report_scenes 11_eco_balanced

# Late clock leaves
# The tree's repair counts clock gates among the sinks, so registers of one gated branch can stay late. Each
# register's latency at SS is taken midway between its early and late arrival, as the project's clock check takes
# it; where a register lies more than the aim behind the earliest one, its leaf buffer, or the buffer above a leaf
# of the largest size, is made one size larger.
# The sizes are those of the tree, smallest first.
set leaf_aim 30

proc register_latencies {clock scene} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set found $pin [expr {($early + $late) / 2}]
    }
  }
  return $found
}

proc leaf_of {pin} {
  sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0] instance]
}

# Changed clock cells are legalized, their nets routed again and the wires extracted, after a
# global_route -start_incremental ahead of the change.
proc routed_again {} {
  global reports rules
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/11_eco_drc.rpt
  layout_extract $rules
}

proc resize_leaves {leaves kind} {
  global_route -start_incremental
  dict for {leaf size} $leaves {
    puts "$kind leaf [$leaf getName]: [[$leaf getMaster] getName] to $size"
    replace_cell [$leaf getName] $size
  }
  routed_again
}

# The clock cell that drives a clock gate, or a buffer leaf, from above
proc upper_cell {leaf} {
  set gate [string match ICG* [[$leaf getMaster] getName]]
  set inputs [get_pins -of_objects [get_cells [$leaf getName]] -filter "direction==input"]
  set input [lindex $inputs [lsearch -glob [lmap pin $inputs { get_full_name $pin }] [expr {$gate ? "*/CLK" : "*/A"}]]]
  set upper [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"] 0]
  if {$upper eq ""} {
    return ""
  }
  sta::sta_to_db_inst [$upper instance]
}

proc late_leaves {clock scene aim sizes} {
  set latencies [register_latencies $clock $scene]
  set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
  set leaves {}
  dict for {pin latency} $latencies {
    if {$latency <= $earliest + $aim} continue
    set driver [leaf_of $pin]
    set size [lsearch -exact $sizes [[$driver getMaster] getName]]
    # A leaf of the largest size, or a clock gate, passes the step to the buffer that drives it.
    if {[string match ICG* [[$driver getMaster] getName]] || $size == [llength $sizes] - 1} {
      set upper [upper_cell $driver]
      if {$upper ne ""} {
        set driver $upper
        set size [lsearch -exact $sizes [[$driver getMaster] getName]]
      }
    }
    if {$size < 0 || $size == [llength $sizes] - 1} {
      puts [format "late register %s (%.1f ps) behind %s, which has no larger size" [get_full_name $pin] $latency [$driver getName]]
      continue
    }
    dict set leaves $driver [lindex $sizes [expr {$size + 1}]]
  }
  return $leaves
}

# Early clock leaves
# Where a late branch already has the largest leaf buffer (the scatter banks on the layout of commit 7cad4cc), the
# registers more than the aim ahead of the latest one get their leaf buffer one size smaller instead. A clock gate
# that drives early registers is made a size smaller within its Vt; on the first layouts of release 2.1 the
# earliest registers of clk hung on copies of the Cartesian unit's gates.
proc early_leaves {clock scene aim sizes} {
  global clock_gate_sizes
  set latencies [register_latencies $clock $scene]
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set leaves {}
  dict for {pin latency} $latencies {
    if {$latency >= $latest - $aim} continue
    set driver [leaf_of $pin]
    set sizes_here $sizes
    set suffix ""
    if {[regexp {^ICG[^_]*(_ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> suffix]} {
      set sizes_here [lmap size $clock_gate_sizes { string cat $size $suffix }]
    }
    set size [lsearch -exact $sizes_here [[$driver getMaster] getName]]
    # The smallest SLVT gate steps to the smallest LVT gate, which has the same footprint: on release 2.1's
    # layout the earliest registers of clk hung on ICGx2 copies of the Cartesian unit's record gate.
    if {$size == 0 && $suffix eq "_ASAP7_75t_SL"} {
      dict set leaves $driver [lindex $clock_gate_sizes 0]_ASAP7_75t_L
      continue
    }
    if {$size <= 0} continue
    dict set leaves $driver [lindex $sizes_here [expr {$size - 1}]]
  }
  return $leaves
}

# Late and early leaves are resized in the same rounds, each measured on the extracted result of the round before,
# because one late pass and one early pass left the spread of clk at SS 1.6 ps over the project's bound on the
# first 1.0 GHz layout. At most four rounds.
set resized 0
for {set round 1} {$round <= 4} {incr round} {
  set leaves [late_leaves clk func_slow $leaf_aim $clock_buffers]
  dict for {leaf size} [early_leaves clk func_slow $leaf_aim $clock_buffers] {
    if {![dict exists $leaves $leaf]} {
      dict set leaves $leaf $size
    }
  }
  if {[dict size $leaves] == 0} break
  resize_leaves $leaves "round $round"
  puts "clock leaves resized in round $round: [dict size $leaves]"
  incr resized [dict size $leaves]
}
puts "clock leaves resized: $resized"

# Stream register latency
# A top that holds release 1.1's views keeps its clock tree, so the mean clk latency of the input and of the output
# stream registers is brought near release 1.1's (305.3 ps and 302.8 ps at SS, 181.3 ps and 177.2 ps at FF). First
# the root of clk, which moves every sink alike, so skew and register paths keep their timing: while the four means
# lie more than 4 ps off, the root steps to the next earlier setting below where they are on average late, and to
# the next later one where they are early. A step that leaves the worst of the four further off is taken back.
# Then each side on its own at SS: where it lies more than 4 ps off, the leaves of its registers are made a size
# larger or smaller, for at most two rounds.
set stream_reference {func_slow {input 305.3 output 302.8} func_fast {input 181.3 output 177.2}}
set stream_aim 4.0
set stream_registers {}
foreach {side cells} [list \
  input [get_fanout -from [get_ports {in_valid in_data[*] out_ready}] -endpoints_only -only_cells] \
  output [get_fanin -to [get_ports {in_ready out_valid out_data[*]}] -startpoints_only -only_cells]] {
  dict set stream_registers $side [lmap cell $cells { get_full_name $cell }]
}

# Each side's mean latency less release 1.1's, and the clock pins of its registers
proc stream_offsets {{scene func_slow}} {
  global stream_registers stream_reference
  set by_name {}
  dict for {pin latency} [register_latencies clk $scene] {
    dict set by_name [get_full_name [$pin instance]] [list $latency $pin]
  }
  set offsets {}
  dict for {side names} $stream_registers {
    set sum 0.0
    set pins {}
    foreach name $names {
      if {[dict exists $by_name $name]} {
        lassign [dict get $by_name $name] latency pin
        set sum [expr {$sum + $latency}]
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      error "no $side stream registers with a clk latency"
    }
    dict set offsets $side [list [expr {$sum / [llength $pins] - [dict get $stream_reference $scene $side]}] $pins]
  }
  return $offsets
}

# The buffer that the clk pin's net feeds
proc root_buffer {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "the clk pin feeds no buffer"
}

proc insert_root_delay {} {
  global clock_buffers
  set block [ord::get_db_block]
  set pin [$block findBTerm clk]
  set box [$pin getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [[$pin getNet] getName] \
    -buffer_name clock_root_delay -net_name clock_root_delay_net -location [list \
      [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu - 2.0}]]
}

proc remove_root_delay {delay} {
  set block [ord::get_db_block]
  set port_net [[$delay findITerm A] getNet]
  set delay_net [[$delay findITerm Y] getNet]
  foreach iterm [$delay_net getITerms] {
    if {[$iterm getInst] ne $delay} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
}

# Settings of the root, from the earliest to the latest: the root and the BUFx12 of the two levels below it as
# BUFx16f, then those of the level below and the root, the root alone, the tree's root buffer from the largest size
# to the smallest, and the same sizes behind a buffer at the clk pin. A BUFx16f in the top levels moves SS about
# three times as far as FF (on the layout of commit efb8811, by estimate, three levels 14 ps at SS and 4 ps at FF).
set fast_buffer BUFx16f_ASAP7_75t_L
set tree_root [root_buffer]
set upper_levels {}
set nets [list [[$tree_root findITerm Y] getNet]]
for {set level 1} {$level <= 2} {incr level} {
  set buffers {}
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} continue
      lappend next [[$inst findITerm Y] getNet]
      if {[[$inst getMaster] getName] eq [lindex $clock_buffers end]} {
        lappend buffers $inst
      }
    }
  }
  lappend upper_levels $buffers
  set nets $next
}
set root_settings [list [list 0 $fast_buffer 2] [list 0 $fast_buffer 1] [list 0 $fast_buffer 0]]
foreach delay {0 1} {
  foreach size [lreverse $clock_buffers] {
    lappend root_settings [list $delay $size 0]
  }
}

proc root_setting {} {
  global tree_root upper_levels fast_buffer
  set upper 0
  foreach buffers $upper_levels {
    if {[llength $buffers] && [[[lindex $buffers 0] getMaster] getName] eq $fast_buffer} {
      incr upper
    }
  }
  list [expr {[[root_buffer] getName] ne [$tree_root getName]}] [[$tree_root getMaster] getName] $upper
}

proc apply_root_setting {setting} {
  global tree_root upper_levels fast_buffer clock_buffers
  lassign $setting delay size upper
  global_route -start_incremental
  set inserted [expr {[[root_buffer] getName] ne [$tree_root getName]}]
  if {$delay && !$inserted} {
    insert_root_delay
  } elseif {!$delay && $inserted} {
    remove_root_delay [root_buffer]
  }
  replace_cell [$tree_root getName] $size
  set level 0
  foreach buffers $upper_levels {
    incr level
    foreach buffer $buffers {
      replace_cell [$buffer getName] [expr {$level <= $upper ? $fast_buffer : [lindex $clock_buffers end]}]
    }
  }
  routed_again
}

# The stream registers are judged at SS and FF together, by the largest of the four offsets, and the step goes
# the way of their mean.
proc root_offsets {} {
  set offsets {}
  foreach scene {func_slow func_fast} {
    dict for {side entry} [stream_offsets $scene] {
      lappend offsets [lindex $entry 0]
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]
}

set setting [lsearch -exact $root_settings [root_setting]]
if {$setting < 0} {
  error "the clk root [root_setting] is not among the root settings"
}
for {set step 0} {$step < 4} {incr step} {
  set offsets [root_offsets]
  set before [worst_offset $offsets]
  puts [format "stream registers against release 1.1: input %+.1f ps, output %+.1f ps at SS, %+.1f ps, %+.1f ps at FF" {*}$offsets]
  if {$before <= $stream_aim} break
  set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  set next [expr {$mean < 0 ? $setting + 1 : $setting - 1}]
  if {$next < 0 || $next >= [llength $root_settings]} break
  apply_root_setting [lindex $root_settings $next]
  set after [worst_offset [root_offsets]]
  puts [format "clk root from %s to %s: worst %.1f ps to %.1f ps" [lindex $root_settings $setting] \
    [lindex $root_settings $next] $before $after]
  if {$after > $before} {
    apply_root_setting [lindex $root_settings $setting]
    puts "clk root back to [lindex $root_settings $setting]"
    break
  }
  set setting $next
}

# Most stream registers hang on clock gates, so a round can move a few registers on buffer leaves far and the mean
# little: on the layout of the end-marker hold, eight input leaves stepped down moved the mean by 0.4 ps and left a
# register 39.6 ps behind the earliest. A round that widens the spread of clk at SS beyond the leaf aim is taken
# back, and the steps end there.
proc clock_spread {} {
  set latencies [dict values [register_latencies clk func_slow]]
  expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}
}

for {set round 1} {$round <= 2} {incr round} {
  set leaves {}
  dict for {side entry} [stream_offsets] {
    lassign $entry offset pins
    puts [format "%s stream registers against release 1.1 at SS: %+.1f ps" $side $offset]
    if {abs($offset) <= $stream_aim} continue
    set step [expr {$offset > 0 ? 1 : -1}]
    foreach pin $pins {
      set driver [leaf_of $pin]
      set size [lsearch -exact $clock_buffers [[$driver getMaster] getName]]
      set next [expr {$size + $step}]
      if {$size < 0 || $next < 0 || $next >= [llength $clock_buffers]} continue
      dict set leaves $driver [lindex $clock_buffers $next]
    }
  }
  if {![dict size $leaves]} break
  set spread [clock_spread]
  set previous [dict map {leaf size} $leaves { [$leaf getMaster] getName }]
  resize_leaves $leaves stream
  puts "stream register leaves resized in round $round: [dict size $leaves]"
  set widened [clock_spread]
  if {$widened > $spread && $widened > $leaf_aim} {
    resize_leaves $previous "stream back"
    puts [format "stream round %d taken back: clk spread at SS %.1f ps to %.1f ps" $round $spread $widened]
    break
  }
}

# Port budgets count from the mean clk arrival, which the steps above have moved, so the constraints are read again
# on the tree as it now stands before the last repair.
read_constraints 1
layout_extract $rules
layout_repair_routed $setup_margin $hold_margin $rules $reports/11_eco_drc.rpt

layout_route_check $reports/11_eco_drc.rpt
set markers [count_markers $reports/11_eco_drc.rpt]
set wiring [layout_wiring_faults]
puts "router markers $markers, wiring faults $wiring"

save_stage 11_eco

layout_extract $rules
report_stage 11_eco
report_scenes 11_eco
