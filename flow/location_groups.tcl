proc centre { insts } {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

proc location_groups { insts most } {
  if { [llength $insts] <= $most } {
    return [list $insts]
  }
  set keyed {}
  set x_min 1e18
  set x_max -1e18
  set y_min 1e18
  set y_max -1e18
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  set axis [expr { $x_max - $x_min >= $y_max - $y_min ? 0 : 1 }]
  set ordered {}
  foreach entry [lsort -integer -index $axis $keyed] {
    lappend ordered [lindex $entry 2]
  }
  # halves on a multiple of the fanout, so that the parts come out full
  set parts [expr { ([llength $ordered] + $most - 1) / $most }]
  set cut [expr { ($parts / 2) * $most }]
  return [concat [location_groups [lrange $ordered 0 [expr { $cut - 1 }]] $most] \
            [location_groups [lrange $ordered $cut end] $most]]
}
