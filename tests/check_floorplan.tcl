# Floorplan, grid and scan targets of the engine

# The stage is floorplan (the database after the power grid), placed (after scan stitching) or routed (the final
# database); the last two get the same checks. Tap and filler cells count in no utilization.
set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The flow's settings and pin plan, kept apart from the check's names and made before a case damages the database
namespace eval flow {
  source flow/config.tcl
  source flow/pins.tcl
}

# A case of tests/cases damages the database before the checks.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Targets of the specification and the floorplan
# The outline was frozen for a start at 54%. Release 2.1's read multiplexer of the primitive store adds about
# 1,610 um² of cells at the start on the same outline (design review H3), so the start aims that much higher.
set target_utilization 0.54
set added_start_area 1610.0
set utilization_tolerance 0.01
set target_aspect 1.6
set aspect_tolerance 0.06
set halo_x 2.16
set halo_y 1.08
set m7_group 0.192
set m7_reserved 0.144
set top_signal_layer M7
set bottom_signal_layer M2
set chains 16
set scan_buffer_fanout 32
set pin_edges {
  left M6 {in_valid in_data in_ready}
  right M6 {out_ready out_valid out_data}
  top M5 {clk rst_n hclk hresetn hsel haddr htrans hwrite hsize hwdata hready hreadyout hrdata hresp}
  bottom M5 {scan_en scan_in scan_out}
}
# Memories with their pins facing east stand in MY, those facing west in R0.
set memory_orient {
  fakeram_256x64 MY fakeram_256x128 MY fakeregfile_64x64 MY fakeram7_256x256 MY fakeregfile_128x64 R0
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

proc um {value} {
  expr {double($value) / $::dbu}
}

proc plain {name} {
  string map {\\ {}} $name
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline and utilization
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$stage eq "floorplan"} {
  set target_start [expr {$target_utilization + $added_start_area / $core_area}]
  result [expr {abs($utilization - $target_start) <= $utilization_tolerance}] utilization \
    [format "%.1f %% of the core at the start, target %.1f %%" [expr {100 * $utilization}] [expr {100 * $target_start}]]
} else {
  result [expr {$utilization <= 0.75}] utilization [format "%.1f %% of the core after %s" [expr {100 * $utilization}] [expr {$stage eq "routed" ? "routing" : "placement"}]]
}
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] aspect [format "core %.3f x %.3f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]

# Frozen outline and memory positions
proc rect_um {rect} {
  format "%.3f %.3f %.3f %.3f" [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}
proc frozen {values} {
  format "%.3f %.3f %.3f %.3f" {*}$values
}
result [expr {[rect_um $die] eq [frozen $flow::die_area]}] outline "die [rect_um $die], frozen [frozen $flow::die_area]"
result [expr {[rect_um $core] eq [frozen $flow::core_area]}] outline "core [rect_um $core], frozen [frozen $flow::core_area]"
foreach {name orient x y} $flow::memory_placement {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result 0 memory_place "$name is missing"
    continue
  }
  set box [$inst getBBox]
  set built [format "%s %.3f %.3f" [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  set wanted [format "%s %.3f %.3f" $orient $x $y]
  result [expr {$built eq $wanted && [$inst getPlacementStatus] in {FIRM LOCKED}}] memory_place \
    "$name $built ([string tolower [$inst getPlacementStatus]]), frozen $wanted"
}

# Memories: orientation, inside the core, apart
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  result [expr {$orient in {R0 MY} && $orient eq [dict get $memory_orient $master]}] orientation \
    "$name ($master) in $orient, wanted [dict get $memory_orient $master]"
  set box [$inst getBBox]
  result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    inside "$name within the core"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      result 0 overlap "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Data flow: the west columns, the basis ring and the east banks
set core_width [um [$core dx]]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set west [expr {[um [expr {[$box xMin] - [$core xMin]}]] / $core_width}]
  set east [expr {[um [expr {[$box xMax] - [$core xMin]}]] / $core_width}]
  switch $master {
    fakeram_256x64 - fakeram_256x128 - fakeregfile_64x64 {
      result [expr {$east <= 0.35}] data_flow [format "%s in the west columns (east edge at %.0f %% of the width)" [$inst getName] [expr {100 * $east}]]
    }
    fakeregfile_128x64 {
      result [expr {$west >= 0.75}] data_flow [format "%s at the east side (west edge at %.0f %% of the width)" [$inst getName] [expr {100 * $west}]]
    }
  }
}

# Keep-outs: no row, and no cell, within the halo of a memory
set rows_in_halo 0
set cells_in_halo {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      incr rows_in_halo
    }
  }
  if {$stage eq "placed"} {
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
      set c [$cell getBBox]
      if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
        lappend cells_in_halo [plain [$cell getName]]
      }
    }
  }
}
result [expr {$rows_in_halo == 0}] keep-out "$rows_in_halo rows within the memories' halos ($halo_x um by $halo_y um)"
if {$stage eq "placed"} {
  result [expr {[llength $cells_in_halo] == 0}] keep-out "[llength $cells_in_halo] cells within the memories' halos [lrange $cells_in_halo 0 4]"
}

# Pins: edge and layer of every port
set wrong_pins {}
foreach {edge layer names} $pin_edges {
  foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    regsub {\[[0-9]+\]$} $name {} base
    if {$base ni $names} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set on_edge [switch $edge {
          left { expr {[$box xMin] == [$die xMin]} }
          right { expr {[$box xMax] == [$die xMax]} }
          top { expr {[$box yMax] == [$die yMax]} }
          bottom { expr {[$box yMin] == [$die yMin]} }
        }]
        if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
          lappend wrong_pins "$name ([[$box getTechLayer] getName])"
        }
      }
    }
  }
}
result [expr {[llength $wrong_pins] == 0}] pins "[llength $wrong_pins] signal pins off their edge or layer [lrange $wrong_pins 0 4]"

# Pin plan: every port at its place, clear of the straps of its layer, and two tracks or more from its neighbour
set planned 0
set misplaced {}
set pin_spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [plain [$bterm getName]]
  if {![dict exists $flow::pin_plan $name]} {
    lappend misplaced "$name (unplanned)"
    continue
  }
  incr planned
  lassign [dict get $flow::pin_plan $name] edge layer at
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  set ok [expr {[llength $boxes] == 1}]
  foreach box $boxes {
    if {$edge in {west east}} {
      set low [$box yMin]
      set high [$box yMax]
    } else {
      set low [$box xMin]
      set high [$box xMax]
    }
    set touches [dict get [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
      north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]] $edge]
    if {!$touches || [[$box getTechLayer] getName] ne $layer || $low + $high != 2 * round($at * $dbu)} {
      set ok 0
    }
    dict lappend pin_spans "$edge $layer" [list $low $high $name]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] pin_plan "[expr {$planned - [llength $misplaced]}] of $planned ports at their planned places [lrange $misplaced 0 4]"

set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M5 M6}} continue
      if {[$box getDX] > [$box getDY]} {
        dict lappend strap_spans "$layer y" [list [$box yMin] [$box yMax]]
      } else {
        dict lappend strap_spans "$layer x" [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set pin_strap_spacing [expr {round(0.072 * $dbu)}]
set near_straps {}
set crowded {}
dict for {key spans} $pin_spans {
  lassign $key edge layer
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set straps [expr {[dict exists $strap_spans "$layer $axis"] ? [dict get $strap_spans "$layer $axis"] : {}}]
  foreach span $spans {
    lassign $span low high name
    foreach strap $straps {
      if {$low < [lindex $strap 1] + $pin_strap_spacing && [lindex $strap 0] - $pin_strap_spacing < $high} {
        lappend near_straps $name
        break
      }
    }
  }
  set grid [[$block findTrackGrid [$tech findLayer $layer]] getGrid[string toupper $axis]]
  set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set sorted [lsort -integer -index 0 $spans]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set before [lindex $sorted [expr {$i - 1}]]
    set here [lindex $sorted $i]
    if {[lindex $here 0] + [lindex $here 1] - [lindex $before 0] - [lindex $before 1] < 4 * $pitch} {
      lappend crowded "[lindex $before 2] [lindex $here 2]"
    }
  }
}
result [expr {[dict size $strap_spans] == 2 && [llength $near_straps] == 0}] pin_straps \
  "[llength $near_straps] signal pins within [um $pin_strap_spacing] um of an M5 or M6 strap [lrange $near_straps 0 4]"
result [expr {[llength $crowded] == 0}] pin_spacing "[llength $crowded] pairs of neighbouring pins less than two tracks apart [lrange $crowded 0 2]"

set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr supply_pins "[$bterm getName] [[$box getTechLayer] getName]"
    }
  }
}
result [expr {[dict exists $supply_pins "VDD M9"] && [dict exists $supply_pins "VSS M9"] && [dict size $supply_pins] == 2}] \
  supply_pins "block pins: [dict keys $supply_pins]"

# Routing layers
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {$low eq $bottom_signal_layer && $high eq $top_signal_layer}] routing_layers "signals on $low to $high"

# M7 track rule: the router has two tracks in three, a blockage lies on every third, and no strap comes near it
set m7 [$tech findLayer M7]
set group [expr {round($m7_group * $dbu)}]
set reserved [expr {round($m7_reserved * $dbu)}]
set grid [$block findTrackGrid $m7]
set on_reserved 0
set xs [$grid getGridX]
foreach x $xs {
  if {($x - $reserved) % $group == 0} {
    incr on_reserved
  }
}
set groups [expr {[$die dx] / $group}]
result [expr {$on_reserved == 0 && [llength $xs] >= 2 * $groups - 2 && [llength $xs] <= 2 * $groups + 2}] m7_tracks \
  "[llength $xs] M7 tracks over $groups groups of three, $on_reserved on reserved positions"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($center - $reserved) % $group == 0 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked $center 1
  }
}
set unblocked 0
for {set x $reserved} {$x < [$die xMax]} {incr x $group} {
  if {![dict exists $blocked $x]} {
    incr unblocked
  }
}
result [expr {$unblocked == 0}] m7_blockages "$unblocked reserved M7 tracks without a full-height blockage"
set half [expr {[$m7 getWidth] / 2}]
set clearance [expr {[$m7 getWidth] + [$m7 getSpacing]}]
set straps 0
set near 0
set wide 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      incr straps
      if {[$box getDX] > [$m7 getWidth]} {
        incr wide
      }
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set offset [expr {($center - $reserved) % $group}]
      if {$offset < $clearance || $group - $offset < $clearance} {
        incr near
      }
    }
  }
}
result [expr {$straps > 0 && $near == 0 && $wide == 0}] m7_straps "$straps M7 supply wires, $wide wider than a track, $near too near a reserved track"
# Routed M7 wires and vias, read from a DEF of the database since the wires' shapes have no Tcl access
set signal_wires 0
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set def [file rootname $::env(CHECK_DB)]_check.def
  write_def $def
  set handle [open $def]
  set in_nets 0
  while {[gets $handle line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {!$in_nets || ![regexp {(?:ROUTED|NEW) (\S+)(.*)} $line -> layer rest]} continue
    set previous ""
    foreach {point x via} [regexp -all -inline {\( ([-0-9*]+) [-0-9*]+(?: [-0-9]+)? \) ?([A-Za-z][A-Za-z0-9_]*)?} $rest] {
      if {$x eq "*"} {
        set x $previous
      }
      if {$layer eq "M7" && $previous ne ""} {
        set low [expr {min($x, $previous)}]
        set high [expr {max($x, $previous)}]
        set first [expr {$reserved + $group * int(ceil(double($low - $reserved) / $group))}]
        if {$first <= $high} {
          incr signal_wires
        }
      } elseif {($layer eq "M7" || [regexp -nocase {^via?(67|78|6_7|7_8)} $via]) && ($x - $reserved) % $group == 0} {
        incr signal_wires
      }
      set previous $x
    }
  }
  close $handle
  file delete $def
}
result [expr {$signal_wires == 0}] m7_signals "$signal_wires routed M7 shapes on reserved tracks"

# Memory supplies: M5 straps reach every memory's M4 stripes through vias
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia]} continue
        set bottom [$via getTechLayer]
        if {[$via getBlockVia] ne "NULL"} {
          set bottom [[$via getBlockVia] getBottomLayer]
        } elseif {[$via getTechVia] ne "NULL"} {
          set bottom [[$via getTechVia] getBottomLayer]
        }
        if {[$bottom getName] ne "M4"} continue
        if {[$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] && [$via yMin] >= [$box yMin] && [$via yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    result [expr {$vias > 0}] memory_supply "[$inst getName] $net_name: $vias vias from M5 onto its M4 stripes"
  }
}

if {$stage eq "placed"} {
  # Every flop is a scan flop in one of the chains
  set plain_flops {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      dict set scan_flops $inst 1
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![string match DLL* [$master getName]]} {
      lappend plain_flops [plain [$inst getName]]
    }
  }
  result [expr {[llength $plain_flops] == 0}] scan_flops "[dict size $scan_flops] scan flops, [llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"

  proc clock_port {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
      set net $next
    }
    return ""
  }

  # A flop whose data cone, a few gates deep, holds a flop or an input of another clock, or rst_n
  proc is_first_stage {inst own} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
          set name [$bterm getName]
          if {$name eq "rst_n" || ([string match h* $name] ? "hclk" : "clk") ne $own} {
            return 1
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set source [$iterm getInst]
          set master [$source getMaster]
          if {[string match SDFH* [$master getName]]} {
            if {[clock_port [[$source findITerm CLK] getNet]] ne $own} {
              return 1
            }
          } elseif {![$master isSequential]} {
            foreach input [$source getITerms] {
              if {[$input isInputSignal]} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    return 0
  }

  # The scan flop, lockup latch or scan input that drives a net, back through the buffers and inverters that
  # later stages may add and through the scan_en gate at each chain's end
  proc chain_source {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq ""} {
        return ""
      }
      set master [[$source getMaster] getName]
      if {[string match SDFH* $master] || [string match DLL* $master]} {
        return $source
      }
      if {[string match scan_out_gate_* [$source getName]]} {
        set net [[$source findITerm A] getNet]
        continue
      }
      if {![regexp {^(BUF|HB|INV)} $master]} {
        return ""
      }
      set net "NULL"
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    return ""
  }

  set next_of {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set next_of [chain_source [[$inst findITerm SI] getNet]] $inst
    } elseif {[string match DLL* $master]} {
      dict set next_of [chain_source [[$inst findITerm D] getNet]] $inst
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port ne "NULL"} {
      dict set next_of [chain_source [$port getNet]] "scan_out\[$chain\]"
    }
  }

  # Chains, traced from each scan_in port along the SI pins to its scan_out port
  set lengths {}
  set seen {}
  set chain_faults {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set here "scan_in\[$chain\]"
    set length 0
    set domains {}
    set last ""
    while 1 {
      if {![dict exists $next_of $here]} {
        lappend chain_faults "chain $chain breaks after $length flops"
        break
      }
      set next [dict get $next_of $here]
      if {$next eq "scan_out\[$chain\]"} break
      if {[string match scan_out* $next]} {
        lappend chain_faults "chain $chain ends at $next"
        break
      }
      set master [[$next getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[dict exists $seen $next]} {
          lappend chain_faults "chain $chain passes [plain [$next getName]] twice"
          break
        }
        dict set seen $next 1
        incr length
        lappend domains [clock_port [[$next findITerm CLK] getNet]]
        set last $next
      } else {
        lappend domains lockup
      }
      set here $next
    }
    lappend lengths $length
    set trail [lsearch -all -inline -not -exact $domains lockup]
    for {set i 1} {$i < [llength $domains]} {incr i} {
      set before [lindex $domains [expr {$i - 1}]]
      set here [lindex $domains $i]
      if {$before eq "hclk" && $here eq "clk"} {
        lappend chain_faults "chain $chain passes from hclk to clk without a lockup latch"
      }
      if {$before eq "clk" && $here in {hclk lockup}} {
        lappend chain_faults "chain $chain passes from clk back to hclk"
      }
    }
    if {$last ne "" && [is_first_stage $last [lindex $trail end]]} {
      lappend chain_faults "chain $chain ends on the synchronizer stage [plain [$last getName]]"
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr {[llength $chain_faults] == 0}] chains "$chains chains traced [lrange $chain_faults 0 3]"
  result [expr {$longest - $shortest <= 1}] chain_balance "chains of $shortest to $longest flops"
  result [expr {[dict size $seen] == [dict size $scan_flops]}] chain_cover "[dict size $seen] of [dict size $scan_flops] scan flops in the chains"

  # scan_en reaches its loads through a tree of buffers
  set worst 0
  set pending [list [[$block findBTerm scan_en] getNet]]
  set reached 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        incr reached
      }
    }
    set worst [expr {max($worst, $loads)}]
  }
  result [expr {$worst <= $scan_buffer_fanout && $reached >= [dict size $scan_flops]}] scan_enable \
    "scan_en reaches $reached pins, at most $worst loads on one net of its tree"
}

puts [expr {$failures ? "FAIL $failures items" : "PASS all items"}]
exit [expr {$failures ? 1 : 0}]
