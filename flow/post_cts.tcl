set block [ord::get_db_block]

proc register_clock_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { ![$master isBlock] && [[$iterm getMTerm] getName] == "CLK" && [regexp {^(DFF|SDF)} [$master getName]] }]
}

# nets of the tree below a root that drive register clock pins
proc register_leaf_nets { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [register_clock_pin $iterm] } {
        set leaf 1
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^BUFx} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      }
    }
    if { $leaf } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Each macro clock pin gets a buffer of its own beside the nearest leaf
# buffer of its clock, fed from the same net, so that it is clocked with the
# registers around it. A macro clock pin loads a leaf as much as 40 flops.
set leaf_cache [dict create]
set macro_buffers 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  if { ![dict exists $leaf_cache $net_name] } {
    dict set leaf_cache $net_name [register_leaf_nets [$block findNet $net_name]]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest NULL
  set nearest_distance {}
  foreach leaf [dict get $leaf_cache $net_name] {
    set driver [net_driver $leaf]
    if { $driver == "NULL" || ![regexp {^BUFx} [[$driver getMaster] getName]] } {
      continue
    }
    lassign [inst_centre $driver] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest == "NULL" || $distance < $nearest_distance } {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if { $nearest == "NULL" } {
    utl::error FLW 931 "no register leaf of $net_name for $inst_name/$pin_name"
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "macro_clock_buffer_$macro_buffers"]
  set net [odb::dbNet_create $block "macro_clock_$macro_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr { int($pin_x) }] [expr { int($pin_y) }]
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  utl::info FLW 932 "$inst_name/$pin_name beside [$nearest getName], [format %.1f [expr { $nearest_distance / 1000.0 }]] um away"
}
global_connect
detailed_placement

source $::env(FLOW_DIR)/test_clock_tree.tcl
source $::env(FLOW_DIR)/timing_modes.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/balance_test_clock.tcl
report_clock_skew -setup
report_clock_skew -hold

# setup first without the delay cells, then hold with them
source $::env(FLOW_DIR)/setup_dont_use.tcl
repair_timing_helper -setup
unset_dont_use $::env(HOLD_ONLY_CELLS)
repair_timing_helper -hold
source $::env(FLOW_DIR)/setup_dont_use.tcl

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
