# Release 1.1 clamp flags, as a functional ECO on release 1.0's final database

source flow/config.tcl
source flow/closing.tcl

# Each step starts from the database of the one before, so that a rerun can start at the step that changed.
set step $::env(ECO_STEP)
set previous [dict get {edit 12_0_start route 12_1_edit final 12_2_route} $step]
source flow/scenes.tcl
source flow/report.tcl
set_dont_use $layout_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# The plan names instances unescaped, the database with escaped brackets.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

proc plain {name} {
  string map {\\ {}} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO plan: no instance $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_signal {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

# A connection to a net of the scan enable or clock trees, which are dont_touch, releases the net for it alone.
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Instances and nets of the ECO, kept in the database so that later steps find them
proc mark_new {object} {
  odb::dbBoolProperty_create $object eco_clamp 1
}

proc is_new {object} {
  expr {[odb::dbBoolProperty_find $object eco_clamp] ne "NULL"}
}

proc new_instances {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[is_new $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc mark_changed {net} {
  if {[odb::dbBoolProperty_find $net eco_clamp_changed] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_clamp_changed 1
  }
}

proc changed_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[odb::dbBoolProperty_find $net eco_clamp_changed] ne "NULL"} {
      lappend found $net
    }
  }
  return $found
}

# Paths of the edit
# The edit can only have moved paths through a new cell, or through the driver of a net that it changed. Start
# paths elsewhere keep their routed timing.
proc edit_pins {} {
  set pins {}
  foreach inst [new_instances] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [is_signal [$iterm getNet]]} {
        lappend pins $iterm
      }
    }
  }
  foreach net [changed_nets] {
    set iterm [driver $net]
    if {$iterm ne "" && [$net getSigType] ne "CLOCK" && ![$net isDoNotTouch]} {
      lappend pins $iterm
    }
  }
  lmap iterm [lsort -unique $pins] { get_pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
}

proc edit_paths {scene side margin} {
  find_timing_paths -through $::pins -path_delay $side -scenes $scene -slack_max $margin -group_path_count 20 \
    -endpoint_path_count 1
}

proc report_edit_paths {name} {
  set handle [open $::reports/$name.txt w]
  foreach scene $::scenes {
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -through $::pins -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $ends] ? [format "%.1f" [expr {[[lindex $ends 0] slack] * 1e12}]] : "none"}]
      puts $handle [format "%-10s %-5s wns_ps %8s" $scene $check $slack]
    }
    report_checks -through $::pins -path_delay max -scenes $scene -group_path_count 5 > $::reports/${name}_${scene}_setup.txt
    report_checks -through $::pins -path_delay min -scenes $scene -group_path_count 5 > $::reports/${name}_${scene}_hold.txt
  }
  close $handle
}

if {$step eq "edit"} {
  source $::env(ECO_PLAN)
  remove_fillers
  global_route -start_incremental

  # Nets whose pins change, to be routed again
  set touched {}

  # Nets and cells
  foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
      error "ECO plan: net $name exists already"
    }
    mark_new [odb::dbNet_create $block $name]
  }

  # Each new register is made a scan flop at once, as the scan swap of the flow does, unless the plan names the
  # scan flop already.
  set new_flops {}
  foreach flop $eco_flops {
    lassign $flop name master source
    if {![regexp $scan_flop_pattern $master -> size] && ![regexp {^SDFHx([1-3])_ASAP7_75t_L$} $master -> size]} {
      error "ECO plan: $name is a $master, which has no scan twin"
    }
    if {[$block findInst [db_name $name]] ne "NULL"} {
      error "ECO plan: register $name exists already"
    }
    set inst [odb::dbInst_create $block [$db findMaster [format $scan_flop_master $size]] [db_name $name]]
    mark_new $inst
    dict set new_flops $inst $source
  }
  foreach cell $eco_cells {
    lassign $cell name master
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
      error "ECO plan: no cell $master for $name"
    }
    mark_new [odb::dbInst_create $block $library_cell [db_name $name]]
  }

  # Nets named by the plan are looked up before any pin is freed, since a reference may name a freed pin.
  proc plan_net {reference} {
    lassign $reference kind name pin
    switch $kind {
      new { set net [$::block findNet $name] }
      pin { set net [[[find_inst $name] findITerm $pin] getNet] }
      port { set net [[$::block findBTerm [db_name $name]] getNet] }
      default { error "ECO plan: unknown reference $reference" }
    }
    if {$net eq "NULL"} {
      error "ECO plan: $reference has no net"
    }
    return $net
  }
  set connections [lmap connection $eco_connections {
    lassign $connection name pin reference
    list [find_inst $name] $pin [plan_net $reference]
  }]

  # Taps of start nets
  # Where the plan hangs two or more new loads on one start net, a buffer beside the net's driver takes them, so
  # that the start paths through that driver see one pin more and no new wire. With the loads on the net itself,
  # seven on the compute reset took 39 ps from the in_ready port path at SS.
  set tap_buffer BUFx2_ASAP7_75t_L
  set taps {}
  foreach connection $connections {
    lassign $connection inst pin net
    if {[is_new $inst] && ![is_new $net]} {
      dict lappend taps $net $connection
    }
  }
  set tap_drivers {}
  dict for {net group} $taps {
    if {[llength $group] < 2} continue
    set count [expr {[dict size $tap_drivers] + 1}]
    set buffer [odb::dbInst_create $block [$db findMaster $tap_buffer] eco_clamp_tap_$count]
    set output [odb::dbNet_create $block eco_clamp_tap_net_$count]
    mark_new $buffer
    mark_new $output
    dict set tap_drivers $buffer $net
    set connections [lmap connection $connections {
      if {[lsearch -exact $group $connection] >= 0} { lreplace $connection 2 2 $output } else { set connection }
    }]
    lappend connections [list $buffer A $net] [list $buffer Y $output]
  }

  # Freed pins, connections
  foreach pin $eco_disconnections {
    lassign $pin name pin_name
    set iterm [[find_inst $name] findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [$iterm getNet] 1
      $iterm disconnect
    }
  }
  foreach connection $connections {
    lassign $connection inst pin net
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
      error "ECO plan: [plain [$inst getName]]/$pin is missing or still connected"
    }
    $iterm connect $net
    dict set touched $net 1
  }

  # Swept gates
  # A gate may go only if everything it drives goes too.
  set swept {}
  foreach name $eco_swept {
    dict set swept [find_inst $name] 1
  }
  dict for {inst yes} $swept {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      error "ECO plan: [plain [$inst getName]] is no gate"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![is_signal $net]} continue
      dict set touched $net 1
      if {![$iterm isOutputSignal]} continue
      if {[llength [$net getBTerms]]} {
        error "ECO plan: swept gate [plain [$inst getName]] drives a port"
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![dict exists $swept [$load getInst]]} {
          error "ECO plan: swept gate [plain [$inst getName]] still drives [plain [[$load getInst] getName]]"
        }
      }
    }
  }
  dict for {inst yes} $swept {
    odb::dbInst_destroy $inst
  }
  set removed_nets 0
  dict for {net yes} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched $net
      odb::dbNet_destroy $net
      incr removed_nets
    }
  }
  global_connect

  # Placement near the pins
  # A tap buffer stands at the driver of its start net. Every other new cell goes to the mean of the cells on its
  # nets, those of the start first and the new ones in later rounds. Nets of more than 40 pins are left out, since
  # their centre says little about a cell's place.
  dict for {buffer net} $tap_drivers {
    set iterm [driver $net]
    if {$iterm ne ""} {
      $buffer setLocation {*}[center [$iterm getInst]]
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setPlacementStatus PLACED
  }
  set new_cells [lmap inst [new_instances] { if {[dict exists $tap_drivers $inst]} continue else { set inst } }]
  for {set round 0} {$round < 6} {incr round} {
    set places {}
    foreach inst $new_cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![is_signal $net] || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
          lassign [center $neighbour] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    dict for {inst place} $places {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $new_cells {
    if {![$inst isPlaced]} {
      error "[plain [$inst getName]] has no placed neighbour"
    }
  }

  # Clock leaves
  # Each new register joins the nearest leaf net of the tree below its clock source: the clock port, or the
  # clock gate of the synthesized netlist, whose clones of the tree stage carry its name with _partN.
  proc clock_source {net {through_gates 0}} {
    while {1} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set iterm [driver $net]
      if {$iterm eq ""} {
        return ""
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && $through_gates} {
        set net [[$inst findITerm CLK] getNet]
        continue
      }
      if {[string match ICG* $master]} {
        regsub {_part[0-9]+$} [plain [$inst getName]] {} gate
        return $gate
      }
      if {![string match BUF* $master]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
  }

  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] || [is_new $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} continue
    set iterm [driver $net]
    if {$iterm eq "" || ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
    dict set leaves $net [list [clock_source $net] [center [$iterm getInst]]]
  }

  set clock_report {}
  dict for {flop source} $new_flops {
    set gate [string map {. _ [ _ ] _ \\ {}} $source]
    set nearest ""
    dict for {net leaf} $leaves {
      lassign $leaf root place
      if {$root ne [plain $source] && $root ne $gate} continue
      set far [distance $place [center $flop]]
      if {$nearest eq "" || $far < $best} {
        set nearest $net
        set best $far
      }
    }
    if {$nearest eq ""} {
      error "no clock leaf below $source for [plain [$flop getName]]"
    }
    attach [$flop findITerm CLK] $nearest
    dict set touched $nearest 1
    lappend clock_report [format "%s on %s, leaf %.1f um away" [plain [$flop getName]] [$nearest getName] [expr {double($best) / $dbu}]]
  }

  # Scan enable
  # Each new flop takes the nearest leaf net of the scan_en tree that has room for one more load.
  set enable_leaves {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        incr loads
      }
    }
    set iterm [driver $net]
    if {$loads && $loads < $scan_buffer_fanout && $iterm ne ""} {
      dict set enable_leaves $net [center [$iterm getInst]]
    }
  }
  dict for {flop source} $new_flops {
    set nearest ""
    dict for {net place} $enable_leaves {
      set far [distance $place [center $flop]]
      if {$nearest eq "" || $far < $best} {
        set nearest $net
        set best $far
      }
    }
    attach [$flop findITerm SE] $nearest
    dict unset enable_leaves $nearest
    dict set touched $nearest 1
  }

  # Scan chains
  # Each new flop joins a different chain of the shorter length, in the chain's clk section after any lockup
  # latch, between the two neighbours where it adds the least wire, so the chains stay within one flop of each
  # other. The chains are traced from their SI pins back through buffers and inverters, since timing repair put
  # some on chain links (a CKINVDCx16 in chain 11 of release 1.0).
  proc chain_source {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set iterm [driver $net]
      if {$iterm eq ""} {
        return ""
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DLL* $master]} {
        return $inst
      }
      if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  set next_of {}
  foreach inst [$block getInsts] {
    if {[is_new $inst]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set next_of [chain_source [[$inst findITerm SI] getNet]] $inst
    } elseif {[string match DLL* $master]} {
      dict set next_of [chain_source [[$inst findITerm D] getNet]] $inst
    }
  }
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order {}
    set here "scan_in\[$chain\]"
    while {[dict exists $next_of $here]} {
      set here [dict get $next_of $here]
      lappend order $here
    }
    lappend chains $order
  }
  proc chain_length {order} {
    llength [lsearch -all -glob [lmap inst $order { [$inst getMaster] getName }] SDFH*]
  }

  # Gaps of the clk section: pairs of neighbours behind the last hclk flop or lockup latch, the chain's end aside
  proc clk_gaps {order} {
    set first 0
    for {set i 0} {$i < [llength $order]} {incr i} {
      set inst [lindex $order $i]
      if {[string match DLL* [[$inst getMaster] getName]] || [clock_source [[$inst findITerm CLK] getNet] 1] ne "clk"} {
        set first [expr {$i + 1}]
      }
    }
    set gaps {}
    for {set i [expr {max($first, 1)}]} {$i < [llength $order]} {incr i} {
      lappend gaps $i
    }
    return $gaps
  }

  set lengths [lmap order $chains { chain_length $order }]
  set handle [open $::env(ECO_START_CHAINS)]
  set start_lines [split [string trimright [read $handle]] "\n"]
  close $handle
  set reported {}
  foreach line $start_lines {
    if {[regexp {^chain +([0-9]+): +([0-9]+) flops} $line -> chain length]} {
      lappend reported $length
    }
  }
  if {$reported ne $lengths} {
    error "traced chains of $lengths flops, the start's report has $reported"
  }
  set waiting [dict keys $new_flops]
  set scan_report {}
  set scan_links {}
  while {[llength $waiting]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best ""
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      if {[lindex $lengths $chain] != $shortest} continue
      set order [lindex $chains $chain]
      foreach i [clk_gaps $order] {
        set before [center [lindex $order [expr {$i - 1}]]]
        set after [center [lindex $order $i]]
        foreach flop $waiting {
          set place [center $flop]
          set added [expr {[distance $before $place] + [distance $place $after] - [distance $before $after]}]
          if {$best eq "" || $added < [lindex $best 0]} {
            set best [list $added $flop $chain $i]
          }
        }
      }
    }
    if {$best eq ""} {
      error "no chain of $shortest flops has a clk section for the new flops"
    }
    lassign $best added flop chain i
    set order [lindex $chains $chain]
    set follower_pin [[lindex $order $i] findITerm SI]
    set link [$follower_pin getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[string map {. _ [ _ ] _ $ _} [plain [$flop getName]]]_scan"]
      mark_new $output
      [$flop findITerm QN] connect $output
    }
    $follower_pin disconnect
    [$flop findITerm SI] connect $link
    $follower_pin connect $output
    lappend scan_links [$flop findITerm SI] $follower_pin
    dict set touched $link 1
    dict set touched $output 1
    lset chains $chain [linsert $order $i $flop]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    set waiting [lsearch -all -inline -not -exact $waiting $flop]
    lappend scan_report [format "%s in chain %d after %s, %.1f um more scan wire" [plain [$flop getName]] $chain \
      [plain [[lindex $order [expr {$i - 1}]] getName]] [expr {double($added) / $dbu}]]
  }

  # Chain report for the shift test, in the scan stage's form, with the start's latch and scan_en lines
  set report [open $reports/7_scan_chains.txt w]
  set chain 0
  foreach order $chains {
    set flops [lmap inst $order { if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue }]
    set fabric [llength [lmap inst $flops { if {[clock_source [[$inst findITerm CLK] getNet] 1] eq "hclk"} { set inst } else continue }]]
    puts $report [format "chain %2d: %5d flops, %4d on hclk, %s to %s" $chain [llength $flops] $fabric \
      [plain [[lindex $flops 0] getName]] [plain [[lindex $flops end] getName]]]
    incr chain
  }
  foreach line $start_lines {
    if {![string match "chain *" $line]} {
      puts $report $line
    }
  }
  close $report

  # Legalization
  # Every start cell is locked, so that only the new cells find sites. Each keeps its status afterwards.
  proc legalize {} {
    set held {}
    set places {}
    foreach inst [$::block getInsts] {
      if {[is_new $inst]} continue
      dict set places $inst [$inst getLocation]
      set status [$inst getPlacementStatus]
      if {$status ne "LOCKED"} {
        dict set held $inst $status
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    dict for {inst status} $held {
      $inst setPlacementStatus $status
    }
    set moved 0
    dict for {inst place} $places {
      if {[$inst getLocation] ne $place} {
        incr moved
      }
    }
    if {$moved} {
      error "$moved start cells moved in legalization"
    }
  }
  legalize
  check_placement -verbose -report_file_name $reports/12_1_edit_placement.rpt

  # Timing of the edit's paths, on the placement
  dict for {net yes} $touched {
    mark_changed $net
  }
  set pins [edit_pins]
  estimate_parasitics -placement
  report_edit_paths 12_1_edit_paths

  # Mending
  # A new path that misses setup gets its new cells one size up, in up to three rounds. One that misses hold gets a
  # buffer before the last pin on it whose net the edit made or changed, so that no start cell is touched.
  proc larger_size {master} {
    if {![regexp {^(.*x)([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> stem size tail]} {
      return ""
    }
    for {set next [expr {$size + 1}]} {$next <= 16} {incr next} {
      if {[$::db findMaster $stem$next$tail] ne "NULL"} {
        return $stem$next$tail
      }
    }
    return ""
  }

  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    set late {}
    foreach scene $scenes {
      foreach end [edit_paths $scene max $setup_margin] {
        foreach point [get_property $end points] {
          set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
          if {$inst ne "NULL" && [is_new $inst] && [larger_size [[$inst getMaster] getName]] ne ""} {
            dict set late $inst 1
          }
        }
      }
    }
    if {[dict size $late] == 0} break
    dict for {inst yes} $late {
      replace_cell [plain [$inst getName]] [larger_size [[$inst getMaster] getName]]
      incr resized
    }
    legalize
    estimate_parasitics -placement
  }

  # A buffer of the ECO before one load pin, placed at the centre of the cell given
  proc buffer_load {iterm master beside name} {
    lassign [center $beside] x y
    set buffer [insert_buffer -buffer_cell $master \
      -load_pins [get_pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name $name -net_name ${name}_net]
    set buffer [sta::sta_to_db_inst $buffer]
    mark_new $buffer
    mark_new [[$buffer findITerm Y] getNet]
    dict set ::touched [[$buffer findITerm A] getNet] 1
    dict set ::touched [[$buffer findITerm Y] getNet] 1
    return $buffer
  }

  # Legal sites, changed nets and placement parasitics after new buffers
  proc settle_edit {} {
    global_connect
    legalize
    dict for {net yes} $::touched {
      mark_changed $net
    }
    set ::pins [edit_pins]
    estimate_parasitics -placement
  }

  set hold_buffer BUFx2_ASAP7_75t_L
  set hold_buffers 0
  for {set round 0} {$round < 3} {incr round} {
    set early {}
    foreach scene $scenes {
      foreach end [edit_paths $scene min $hold_margin] {
        foreach point [lreverse [get_property $end points]] {
          set iterm [sta::sta_to_db_pin [get_property $point pin]]
          if {$iterm eq "NULL" || [$iterm isOutputSignal]} continue
          set net [$iterm getNet]
          if {[dict exists $touched $net] || [is_new $net]} {
            dict set early $iterm 1
            break
          }
        }
      }
    }
    if {[dict size $early] == 0} break
    foreach iterm [dict keys $early] {
      buffer_load $iterm $hold_buffer [$iterm getInst] eco_clamp_hold
      incr hold_buffers
    }
    settle_edit
  }

  # Long scan links
  # A new flop sits by its logic, so the chain links into and out of it can be long: on the first whole run six
  # such SI pins missed the slew limit at SS, the worst by 42 ps. A link whose driver stands more than
  # scan_link_reach from its SI pin gets a buffer beside the driver, which then drives the long wire.
  set scan_link_reach [expr {40 * $dbu}]
  set scan_link_buffer BUFx4_ASAP7_75t_L
  set scan_buffers 0
  set scan_buffer_report {}
  foreach iterm $scan_links {
    set source [driver [$iterm getNet]]
    if {$source eq ""} {
      error "scan link into [plain [[$iterm getInst] getName]] has no driver"
    }
    set far [distance [center [$source getInst]] [center [$iterm getInst]]]
    if {$far <= $scan_link_reach} continue
    set buffer [buffer_load $iterm $scan_link_buffer [$source getInst] eco_clamp_scan]
    incr scan_buffers
    lappend scan_buffer_report [format "%s buffers the scan link from %s to %s, %.1f um" [plain [$buffer getName]] \
      [plain [[$source getInst] getName]] [plain [[$iterm getInst] getName]] [expr {double($far) / $dbu}]]
  }
  if {$scan_buffers} {
    settle_edit
  }
  report_edit_paths 12_1_edit_mended

  # Wires of the changed nets
  dict for {net yes} $touched {
    mark_changed $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set report [open $reports/12_1_edit.txt w]
  puts $report "cells_added [llength [new_instances]]"
  puts $report "cells_removed [dict size $swept]"
  # Legalization stops the step if a start cell moves.
  puts $report "cells_moved 0"
  puts $report "cells_resized $resized"
  puts $report "tap_buffers [dict size $tap_drivers]"
  puts $report "hold_buffers $hold_buffers"
  puts $report "scan_buffers $scan_buffers"
  puts $report "nets_removed $removed_nets"
  puts $report "nets_rerouted [dict size $touched]"
  foreach line [concat $clock_report $scan_report $scan_buffer_report] {
    puts $report $line
  }
  foreach name $eco_swept {
    puts $report "swept $name"
  }
  close $report
  puts "ECO edit: [llength [new_instances]] cells added, [dict size $swept] removed, [dict size $touched] nets to route"

  write_db $results/12_1_edit.odb
}

if {$step eq "route"} {
  detailed_route -output_drc $reports/12_2_route_drc.rpt
  set antennas [check_antennas -report_file $reports/12_2_route_antennas.rpt]
  layout_route_check $reports/12_2_route_drc.rpt
  set markers [count_markers $reports/12_2_route_drc.rpt]
  set wiring [layout_wiring_faults]
  puts "antenna violations $antennas, router markers $markers, wiring faults $wiring"

  # Extraction drops the router's patches, so the database is written first.
  write_db $results/12_2_route.odb
  layout_extract $rules
  report_scenes 12_2_route
}

if {$step eq "final"} {
  filler_placement $filler_cells
  global_connect
  check_placement -verbose -report_file_name $reports/12_final_placement.rpt
  check_supplies

  layout_route_check $reports/12_final_drc.rpt
  set markers [count_markers $reports/12_final_drc.rpt]
  set wiring [layout_wiring_faults]
  puts "router markers $markers, wiring faults $wiring"
  if {$markers || $wiring} {
    error "the ECO's routing has $markers router markers and $wiring wiring faults"
  }

  save_stage 12_final

  layout_extract $rules
  report_scenes 12_final
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_final_electrical.txt
  set electrical_violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  set pins [edit_pins]
  report_edit_paths 12_final_paths

  # Figures of the ECO
  set handle [open $reports/12_1_edit.txt]
  set edit [split [string trimright [read $handle]] "\n"]
  close $handle
  set handle [open $reports/12_final_scenes.txt]
  set timing [split [string trimright [read $handle]] "\n"]
  close $handle
  set report [open $reports/12_final_eco.txt w]
  puts $report [join $edit "\n"]
  puts $report "router_markers $markers"
  puts $report "electrical_violators $electrical_violators"
  puts $report "scene      check  all paths"
  puts $report [join $timing "\n"]
  puts $report "scene      check  paths of the edit"
  set handle [open $reports/12_final_paths.txt]
  puts -nonewline $report [read $handle]
  close $handle
  close $report
}
