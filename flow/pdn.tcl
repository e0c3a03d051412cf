# SUPPLY NETS
# global_connect skips dont_touch instances, so the case-analysis buffers are released while the
# supply pins are connected.
set held [get_cells {u_tap.u_test_mode.u_cell u_mbist.u_select.u_cell}]
unset_dont_touch $held
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_dont_touch $held

set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
# VDD and VSS bumps stand on a 50 um pitch each, the VSS array offset by 25 um in both axes. A bump
# is modelled as a 20 um square pad. The array is centred west to east. North to south it starts
# with a VDD row whose pads meet the south die edge, so that the VSS rows fall at 35 and 85 um
# over the 84 um RAM row instead of at 42 um and just above it. Centred, the lower sorted banks
# had their nearest VSS row at their top edge and read the worst VSS drop.
proc bump_array_start {length axis} {
  if {$axis eq "y"} {
    return 10.0
  }
  set sites [expr {int(floor(($length - 20.0) / 25.0)) + 1}]
  return [expr {($length - ($sites - 1) * 25.0) / 2}]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_x [bump_array_start [expr {double([$die dx]) / $micron}] x]
set bump_y [bump_array_start [expr {double([$die dy]) / $micron}] y]

# MESH PITCH
# Sign-off feeds a bump at one point on each M9 strap of its net under the pad, at the pad's
# centre line. The M8 and M9 straps of each net repeat every 50/9 um, so the 25 um from a VDD to a
# VSS bump is 4.5 pitches and both nets see the same pattern: four M9 straps of the net under each
# pad, 2.8 and 8.3 um either side of its centre, and an M8 strap of the net through the centre, so
# every feed point stands on an M8-M9 via. With a 10 um pitch, two straps under each pad and the
# feed points 5 um from the nearest via, run route1 read 3.01% on VDD and 4.67% on VSS.
set mesh_pitch [expr {50.0 / 9}]
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]
set m9_offset [expr {fmod($bump_x + $mesh_pitch / 2 - $core_x + 10 * $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y - $core_y + 10 * $mesh_pitch, $mesh_pitch)}]

# CORE GRID
# Rails on M1 and M2 under every row, straps on M5 to M7, and the M8 and M9 mesh that the bumps
# feed. M5 stands every 2.7 um, because the clock buffers crowd the west ends of the rows in the
# pin channels between the RAMs, where the 18 nm rails ran up to 4.8 um to the next M5 strap and
# the drop peaked. M7 stands every 5.4 um, which shortens the M6 run from the RAMs' M5 straps to
# M7. Signals used 0.3% of M7 in run route1.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at the default pitch break the cut spacing of the DRC deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAM GRID
# The RAM supply pins are M4 stripes across each macro. Dense M5 straps over the macro meet them
# and hand the current to the M6 straps of the core grid.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
