# Skew and insertion delay of the clock trees at the slow and fast corners

set platform $::env(PLATFORM_DIR)
# The layout tool's own steps, as procedures (layout_*)
source $::env(LAYOUT_HOOKS)
set corners {ss SS ff FF}
set memories {fakeram_256x64 fakeregfile_128x64 fakeram7_256x256 fakeregfile_64x64 fakeram_256x128}

# Libraries of both corners
define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_211120.lib.gz
    }
  }
  foreach memory $memories {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set failures 0
proc result {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

# Parasitics: extracted on a routed database, estimated from the placement before routing
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  layout_extract $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Bounds
# The bounds were set for the 850 MHz grade and stay for the 1.0 GHz grade: skew at most 3 % of the 850 MHz
# period (35.3 ps for clk), and insertion delay at most ten times that, because two sinks whose paths part at the
# root lose a tenth of the insertion delay under the 5 % early and late derates.
set bounds {
  clk  {skew 35.3 insertion 352.8}
  hclk {skew 75.0 insertion 750.0}
}

# Mean latency of the stream registers of release 1.1 at each corner (ps). A top balanced for release 1.1 keeps its
# clock tree, so each side must stay within the tolerance of these.
set stream_reference {
  ss {input 305.3 output 302.8}
  ff {input 181.3 output 177.2}
}
set stream_tolerance 10.0

# Sinks of a clock: flops and latches, without clock gates and memories, with their latency at each corner
# midway between early and late arrival, as the port budgets count it
set not_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    dict set not_sinks [string map {\\ {}} [$inst getName]] 1
  }
}

proc sinks {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::not_sinks $name]} continue
    foreach corner [dict keys $::corners] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        dict set found $corner $name [expr {($early + $late) / 2}]
      }
    }
  }
  return $found
}

proc spread {latencies} {
  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

# Registers one step behind the stream ports, by name
proc named {cells} {
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne ""} {
      dict set found $name 1
    }
  }
  return $found
}
set stream_registers [dict create \
  input [named [get_fanout -from [get_ports {in_valid in_data[*] out_ready}] -endpoints_only -only_cells]] \
  output [named [get_fanin -to [get_ports {in_ready out_valid out_data[*]}] -startpoints_only -only_cells]]]

foreach clock {clk hclk} {
  set skew_bound [dict get $bounds $clock skew]
  set insertion_bound [dict get $bounds $clock insertion]

  # A built tree leaves no register on the port's own net.
  set port_net [[$block findBTerm $clock] getNet]
  set direct 0
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr direct
    }
  }
  result [expr {$direct == 0 && [llength [$port_net getITerms]] > 0}] clock_tree \
    "$clock port drives [llength [$port_net getITerms]] pins, $direct of them registers"

  set latencies [sinks $clock]
  if {![dict size $latencies]} {
    result 0 insertion "$clock has no sinks with a latency"
    continue
  }
  dict for {corner by_sink} $latencies {
    lassign [spread $by_sink] low mean high skew
    result [expr {$high <= $insertion_bound}] insertion [format "%s %s: %d sinks, %.1f to %.1f ps, mean %.1f ps (at most %.1f ps)" \
      $clock $corner [dict size $by_sink] $low $high $mean $insertion_bound]
    set order [lsort -real -stride 2 -index 1 $by_sink]
    result [expr {$skew <= $skew_bound}] skew [format "%s %s: %.1f ps (at most %.1f ps), earliest %s, latest %s" \
      $clock $corner $skew $skew_bound [lindex $order 0] [lindex $order end-1]]

    if {$clock ne "clk"} continue
    dict for {side registers} $stream_registers {
      set at_port [dict filter $by_sink script {name latency} { dict exists $registers $name }]
      if {![dict size $at_port]} {
        result 0 stream_skew "$clock $corner: no $side stream registers found"
        continue
      }
      lassign [spread $at_port] port_low port_mean port_high port_skew
      result [expr {$port_skew <= $skew_bound}] stream_skew [format \
        "%s %s %s stream: %d registers, %.1f to %.1f ps, %.1f ps from the mean of all sinks, spread %.1f ps (at most %.1f ps)" \
        $clock $corner $side [dict size $at_port] $port_low $port_high [expr {$port_mean - $mean}] $port_skew $skew_bound]
      set reference [dict get $stream_reference $corner $side]
      result [expr {abs($port_mean - $reference) <= $stream_tolerance}] stream_latency [format \
        "%s %s %s stream: mean %.1f ps, release 1.1 %.1f ps, moved %+.1f ps (at most %.1f ps)" \
        $clock $corner $side $port_mean $reference [expr {$port_mean - $reference}] $stream_tolerance]
    }
  }
}

puts [expr {$failures ? "FAIL $failures items" : "PASS all items"}]
exit [expr {$failures ? 1 : 0}]
