# Power grid

source flow/config.tcl
set previous 2_floorplan
source flow/load.tcl
read_constraints

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed at its M9 pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
# M6 and M8 straps run in pairs at a pitch of 5.4 um, the ground strap half a pair's pitch above the supply strap,
# and each M8 strap lies over the M6 strap of its net. The stack of vias from M8 to M6 then meets the M7 straps
# where they cross both, and no current runs along M7, whose straps are one wire wide (12.5 ohm a micron). The
# M6 pitch also bounds the run of current along the M5 straps to a memory's M4 supply stripes.
set m8_width 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_m8_pitch / 2 - $m6_width}] \
  -pitch $m6_m8_pitch -offset $m6_m8_offset

# M7 straps are one wire wide and lie on tracks that the router keeps, so no strap reaches a reserved track.
# The core's west edge is a whole number of track groups from the die's and the offset is a strap's centre, so
# the first strap lies on the track at x = 0.016 and its partner five tracks further.
set m7_strap_pitch [expr {10 * $m7_group}]
set m7_strap_spacing [expr {5 * $m7_group - $m7_wire}]
add_pdn_stripe -grid core -layer M7 -width $m7_wire -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_offset

add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_m8_pitch / 2 - $m8_width}] \
  -pitch $m6_m8_pitch -offset $m6_m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cuts between M6 and M7 stand too close for the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
# The default cuts between M8 and M9 break the deck's via rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory grids
# The core's M5 straps cross every memory, and these grids drop vias onto its M4 supply stripes.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Reserved M7 tracks
# A routing blockage one wire wide lies on every reserved track, so neither a wire nor a via reaches it. It comes
# after the grid, because pdngen drops every M7 strap that stands at minimum spacing beside a blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set half_wire [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
for {set x [expr {round($m7_reserved_offset * $dbu)}]} {$x < [$die xMax]} {incr x [expr {round($m7_group * $dbu)}]} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_wire}] [$die yMin] [expr {$x + $half_wire}] [$die yMax]
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
