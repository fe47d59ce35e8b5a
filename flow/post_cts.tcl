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

# Load-enable clock gates back in, at the leaf level. Each gate's registers
# are split by location into parts of CLOCK_GATE_FANOUT at most, and each part
# gets a gate of its own at its centre, fed from the net of the leaf buffer
# that clocked most of the part. A part of CLOCK_GATE_SMALL registers or fewer
# takes the smaller gate, whose clock pin loads the tree less. Leaf buffers
# left without loads go.
source $::env(FLOW_DIR)/location_groups.tcl
set gate_parts 0
set leaves_removed 0
set touched_leaves [dict create]
foreach entry $::load_gates {
  lassign $entry gate_name gated_name sinks
  set gate [$block findInst $gate_name]
  set registers {}
  foreach sink $sinks {
    lappend registers [$block findInst [lindex $sink 0]]
  }
  set part_index 0
  foreach part [location_groups $registers $::env(CLOCK_GATE_FANOUT)] {
    if { [llength $part] <= $::env(CLOCK_GATE_SMALL) } {
      set master [[ord::get_db] findMaster $::env(CLOCK_GATE_SMALL_CELL)]
    } else {
      set master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    }
    if { $part_index == 0 } {
      set part_gate $gate
      $part_gate swapMaster $master
      set part_net [$block findNet $gated_name]
    } else {
      set part_gate [odb::dbInst_create $block $master "${gate_name}_$part_index"]
      foreach pin {ENA SE} {
        [$part_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $block "${gated_name}_$part_index"]
      [$part_gate findITerm GCLK] connect $part_net
    }
    $part_net setSigType CLOCK

    # the leaf that clocked most of the part
    set votes [dict create]
    foreach register $part {
      set leaf_net [[$register findITerm CLK] getNet]
      dict incr votes [$leaf_net getName]
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set leaf_driver [net_driver [$block findNet $leaf_name]]
    if { $leaf_driver == "NULL" || ![regexp {^BUFx} [[$leaf_driver getMaster] getName]] } {
      utl::error FLW 935 "part $part_index of $gate_name has no leaf buffer above it"
    }
    foreach register $part {
      set iterm [$register findITerm CLK]
      dict set touched_leaves [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect $part_net
    }
    [$part_gate findITerm CLK] connect [[$leaf_driver findITerm A] getNet]
    lassign [centre $part] x y
    $part_gate setLocation $x $y
    $part_gate setPlacementStatus PLACED
    incr part_index
    incr gate_parts
  }
}
foreach leaf_name [dict keys $touched_leaves] {
  set leaf_net [$block findNet $leaf_name]
  set loads 0
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  set driver [net_driver $leaf_net]
  if { $loads == 0 && $driver != "NULL" && [regexp {^BUFx} [[$driver getMaster] getName]] } {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
    incr leaves_removed
  }
}
utl::info FLW 936 "[llength $::load_gates] clock gates back in as $gate_parts gates at the leaf level, $leaves_removed leaf buffers removed"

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

# Each drives a 25 fF macro pin at every edge. Three side by side on one
# rail at a channel's edge dropped VSS by 2.3% there, so each keeps a
# micron of free sites on both sides and the buffers spread over the rows.
set_placement_padding -instances [get_cells macro_clock_buffer_*] -left 20 -right 20
global_connect
detailed_placement

source $::env(FLOW_DIR)/test_clock_tree.tcl
source $::env(FLOW_DIR)/timing_modes.tcl
estimate_parasitics -placement

# The controller's output gate drives the wire to the tree's root across
# half the die, and at 52 ps there it can take no copy of the root. A
# trunk buffer beside the gate takes that wire, so the root net can be split
# like any other.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach { domain root_cell } {mclk u_mclk_controller.u_combine.u_cell fclk u_fclk_controller.u_combine.u_cell} {
  set gate [$block findInst $root_cell]
  set root_net [[$gate findITerm Y] getNet]
  set trunk [odb::dbInst_create $block $trunk_master ${domain}_trunk_buffer]
  set trunk_net [odb::dbNet_create $block ${domain}_trunk_net]
  $trunk_net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $trunk_net
    }
  }
  [$trunk findITerm A] connect $root_net
  [$trunk findITerm Y] connect $trunk_net
  lassign [$gate getLocation] x y
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# The gates' clock pins load the nets above the leaves more than the leaf
# buffers they replaced did, so each slow net there gets a stronger driver or
# a second one, at the same depth. A second driver goes only on a net under
# 50 ps, the 60 ps limit less the 10 ps that routed clock nets read above
# these estimates.
source $::env(FLOW_DIR)/clock_slews.tcl
for { set pass 1 } { $pass <= 12 } { incr pass } {
  lassign [strengthen_clock_drivers 45.0 50.0] slow_nets changed
  utl::info FLW 937 "tree pass $pass: $slow_nets clock nets over 45 ps, $changed drivers made stronger or split"
  if { $changed == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# The levels above the leaves take the strongest buffer once the tree
# stands: release 1.2's tree kept four third-level mclk buffers at BUFx8 and
# BUFx6f, which cost 10 to 15 ps on every register below them. A macro's
# own clock buffer keeps the size of the leaf buffer beside it. Made
# BUFx16f, two or three of them side by side at the macro pins on a
# channel's edge dropped VSS by 2.34% there.
set strongest [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach root_cell {u_mclk_controller.u_combine.u_cell u_fclk_controller.u_combine.u_cell} {
  set pending [list [[[$block findInst $root_cell] findITerm Y] getNet]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set leaf 0
      foreach load [$output getITerms] {
        if { [$load isInputSignal] && ([register_clock_pin $load] || [[[$load getInst] getMaster] isBlock]) } {
          set leaf 1
          break
        }
      }
      if { !$leaf } {
        if { [$inst getMaster] != $strongest } {
          $inst swapMaster $strongest
          incr upsized
        }
        lappend pending $output
      }
    }
  }
}
utl::info FLW 939 "$upsized clock buffers above the leaves made BUFx16f"
detailed_placement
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
