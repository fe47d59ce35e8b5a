set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(MESH_TRACK_LAYER)]
set track_grid [$block findTrackGrid $layer]
set half_width [expr { [$layer getWidth] / 2 }]
set die [$block getDieArea]
set reserved 0
set index 0
foreach x [$track_grid getGridX] {
  if { $index % $::env(MESH_TRACK_PERIOD) == $::env(MESH_TRACK_PHASE) } {
    odb::dbObstruction_create $block $layer \
      [expr { $x - $half_width }] [$die yMin] [expr { $x + $half_width }] [$die yMax]
    incr reserved
  }
  incr index
}
utl::info FLW 902 "reserved $reserved of $index $::env(MESH_TRACK_LAYER) tracks for the mesh"
