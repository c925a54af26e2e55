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
# The bound lies under the project's bound of 3 % of the period (35.3 ps for clk), since that check takes each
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

# Resized leaves are legalized and their nets routed again.
proc resize_leaves {leaves kind} {
  global reports rules
  global_route -start_incremental
  dict for {leaf size} $leaves {
    puts "$kind leaf [$leaf getName]: [[$leaf getMaster] getName] to $size"
    replace_cell [$leaf getName] $size
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/11_eco_drc.rpt
  layout_extract $rules
}

proc late_leaves {clock scene aim sizes} {
  set latencies [register_latencies $clock $scene]
  set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
  set leaves {}
  dict for {pin latency} $latencies {
    if {$latency <= $earliest + $aim} continue
    set driver [leaf_of $pin]
    set size [lsearch -exact $sizes [[$driver getMaster] getName]]
    # A leaf of the largest size passes the step to the buffer that drives it.
    if {$size == [llength $sizes] - 1} {
      set upper [lindex [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells [$driver getName]] -filter "direction==input"]] -filter "direction==output"] 0]
      if {$upper ne ""} {
        set driver [sta::sta_to_db_inst [$upper instance]]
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

# One size step left a branch of the scatter banks 0.4 ps over the project's bound on the layout of commit
# 7cad4cc, so the step runs again on the extracted result, at most three rounds.
set resized 0
for {set round 1} {$round <= 3} {incr round} {
  set leaves [late_leaves clk func_slow $leaf_aim $clock_buffers]
  if {[dict size $leaves] == 0} break
  resize_leaves $leaves late
  puts "late clock leaves resized in round $round: [dict size $leaves]"
  incr resized [dict size $leaves]
}
puts "late clock leaves resized: $resized"

# Early clock leaves
# Where a late branch already has the largest leaf buffer (the scatter banks on the layout of commit 7cad4cc), the
# registers more than the aim ahead of the latest one get their leaf buffer one size smaller instead.
proc early_leaves {clock scene aim sizes} {
  set latencies [register_latencies $clock $scene]
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set leaves {}
  dict for {pin latency} $latencies {
    if {$latency >= $latest - $aim} continue
    set driver [leaf_of $pin]
    set size [lsearch -exact $sizes [[$driver getMaster] getName]]
    if {$size <= 0} continue
    dict set leaves $driver [lindex $sizes [expr {$size - 1}]]
  }
  return $leaves
}

set leaves [early_leaves clk func_slow $leaf_aim $clock_buffers]
if {[dict size $leaves]} {
  resize_leaves $leaves early
}
puts "early clock leaves resized: [dict size $leaves]"
layout_repair_routed $setup_margin $hold_margin $rules $reports/11_eco_drc.rpt

layout_route_check $reports/11_eco_drc.rpt
set markers [count_markers $reports/11_eco_drc.rpt]
set wiring [layout_wiring_faults]
puts "router markers $markers, wiring faults $wiring"

save_stage 11_eco

layout_extract $rules
report_stage 11_eco
report_scenes 11_eco
