source $::env(FLOORPLAN_PLAN)

foreach pin $floorplan_pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
