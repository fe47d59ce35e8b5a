add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every M5 strap is centred on a block-owned M7 track, and the stacked vias
# from M5 to M8 keep their M7 metal to that one track. VDD and VSS stand one
# period of the mesh apart, so both sit on the same track of their period.
set mesh_layer [[ord::get_db_tech] findLayer $::env(MESH_TRACK_LAYER)]
set mesh_x [[$block findTrackGrid $mesh_layer] getGridX]
set track_pitch [expr { double([lindex $mesh_x 1] - [lindex $mesh_x 0]) / $dbu }]
set own_track [expr { double([lindex $mesh_x 0]) / $dbu + ($::env(MESH_TRACK_PHASE) + 1) * $track_pitch }]
set period [expr { $::env(MESH_TRACK_PERIOD) * $track_pitch }]
set m5_width 0.12
set m5_spacing [expr { $period - $m5_width }]

# pdngen takes a strap's offset to its centre line
proc m5_offset { origin } {
  global own_track period
  set centre [expr { $own_track + ceil(($origin + 0.5 - $own_track) / $period) * $period }]
  return [expr { $centre - $origin }]
}

# The macro channels draw about 3.5 W/mm2, over twice the middle band, and
# with straps every 28 periods some 14 um channels had only two of each net.
# Every 21 periods gives each channel at least three.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr { 21 * $period }] \
  -offset [m5_offset [expr { double([[$block getCoreArea] xMin]) / $dbu }]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 straps lie between the M6 pairs, so the M5 to M8 stacks cross no M6 strap
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.75
# M9 is thin (0.4 ohm a square), so its straps stand as close as M8's
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Six rows keep the M6 and M7 landings of each stack under the 0.64 um that
# the rules allow across those layers, and the cut arrays of V6 and V7 equal.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -ongrid M7 -min_width_layers M7 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply stripes run on M4; each macro gets its own grid so that its
# M5 straps also stand on own M7 tracks. The grid's halo stays inside the
# rows' halo, so that the core straps still cross the last rail beside it.
set macro_grids 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set grid "macro_[incr macro_grids]"
  # -instances loses a level of backslashes, so the pattern avoids them
  set pattern "^[regsub -all {[^A-Za-z0-9_]} [$inst getName] .]\$"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $pattern -halo 0.5
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr { 12 * $period }] \
    -offset [m5_offset [expr { double([[$inst getBBox] xMin]) / $dbu }]]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078 -ongrid M7 -min_width_layers M7 -max_rows 6
}
