source $::env(FLOW_DIR)/plan_names.tcl
source $::env(FLOORPLAN_PLAN)

foreach macro $floorplan_macros {
  lassign $macro name orient x y
  set inst [plan_instance $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# clock controllers beside their clock pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry $floorplan_regions {
  lassign $entry prefix x1 y1 x2 y2
  set region [odb::dbRegion_create $block $prefix]
  odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }]
  $region setRegionType INCLUSIVE
  set members 0
  foreach inst [$block getInsts] {
    if { [string match "$prefix.*" [string map {\\ ""} [$inst getName]]] } {
      $region addInst $inst
      incr members
    }
  }
  utl::info FLW 903 "$members cells of $prefix kept in ($x1 $y1) ($x2 $y2)"
}

# registers of the mesh control pins in the middle channel of the write row,
# each in the half on the side of its pins
foreach { box members } $floorplan_port_registers side { west east } {
  set region [odb::dbRegion_create $block mesh_port_registers_$side]
  odb::dbBox_create $region {*}[lmap value $box { expr { round($value * $dbu) } }]
  $region setRegionType INCLUSIVE
  foreach name $members {
    $region addInst [plan_instance $name]
  }
  utl::info FLW 904 "[llength $members] registers of the mesh control pins kept in ($box)"
}
