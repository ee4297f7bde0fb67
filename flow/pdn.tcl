source [file join [file dirname [info script]] setup.tcl]

read_db $::env(IN_DB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
check_supplies

# core grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 straps with the pins on M9
set strap_pitch $::env(STRAP_PITCH)
set top_pitch $::env(TOP_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# M8 carries the east band's current from the VDD feeds 20 to 30 um away. Straps under 0.5 um
# need only 0.04 um of spacing, against 1 um over 1 um wide, so narrow straps cover the most.
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.5

# M9 keeps the 2.0 um straps on the feed points' centres, 3.2 um apart, which carry a feed's current
# along the strap before it spreads. Three pairs of 0.48 um straps fill the rest of each pitch, since
# straps under 0.5 um need only 0.04 um between them. They stand 1.06 um clear of the wide straps:
# pdngen drops a narrow strap that is exactly the 1.0 um spacing away.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch $top_pitch -offset 0.8
foreach offset {6.30 7.50 8.70} {
  add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.12 -pitch $top_pitch -offset $offset
}

# M6 to M8 goes through single-track M7 straps, VSS and VDD on the two block tracks
# between a pair of the top's tracks, so that no supply metal touches the top's tracks.
# A single-track strap has 12.5 ohm/um, so the pairs stand in every eighth gap (1.536 um)
# to keep the M7 runs between M6 and M8 short over the macros.
# The offset places the centre of the first strap, and the pitch keeps the track phase.
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set first_track [expr {int(ceil(($core_x - 0.016) / 0.192)) * 3 + 1}]
set m7_offset [expr {0.016 + 0.064 * $first_track - $core_x}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch [expr {0.192 * 8}] -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: M5 straps across their M4 supply pins and M6 straps above, reached by the core's M7
# Each macro draws 7 to 10 mA a rail, so its straps are about twice as dense as the core's. Straps at
# 1.152 um took the M5 and M6 tracks over the macros that the cluster ports cross, and global routing
# overflowed in the east band's channel (run 12).
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.304 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# the top's M7 tracks, every third from the die's west edge, closed to block wiring
# They are obstructed after the grid is built: pdngen keeps a wider clearance to obstructions
# than the rules ask, and would drop the M7 straps on the tracks beside them.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set top_tracks 0
foreach x [lmap {top block_a block_b} [[$block findTrackGrid $m7] getGridX] {set top}] {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr top_tracks
}
puts "M7: $top_tracks top tracks obstructed"

foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies
write_stage
