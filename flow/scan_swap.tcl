# Scan flops in place of the plain ones

source flow/config.tcl
set previous 3_pdn
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQNx<n> becomes SDFHx<n>, which has the same CLK, D and QN pins and adds SE and SI. The chains invert,
# since the scan flops have only QN. SI stays open until the chains are stitched after global placement.
set swapped {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp $scan_flop_pattern $master_name -> size]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster [format $scan_flop_master $size]]
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  dict incr swapped [$scan_master getName]
}

if {[llength $refused]} {
  error "flops without a scan twin: [lrange $refused 0 9]"
}
global_connect

set report [open $reports/4_scan_swap.txt w]
dict for {name count} $swapped {
  puts $report "$name $count"
}
close $report
puts "scan flops: $swapped"

save_stage 4_scan_swap
