proc plan_instance { name } {
  if { ![info exists ::plan_instances] } {
    set ::plan_instances [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set ::plan_instances [string map {\\ ""} [$inst getName]] $inst
    }
  }
  if { ![dict exists $::plan_instances $name] } {
    utl::error FLW 901 "floorplan names $name, which the netlist does not hold"
  }
  return [dict get $::plan_instances $name]
}
