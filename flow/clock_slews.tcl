# clock nets with a load pin over the aim: driver name, net and worst slew
proc slow_clock_nets { aim } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver NULL
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if { $pin != "" } {
          set worst [expr { max($worst, [get_property $pin slew_max]) }]
        }
      }
    }
    if { $driver != "NULL" && $worst > $aim } {
      lappend found [list $driver $net $worst]
    }
  }
  return $found
}

proc input_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# whether a pass can still change a clock driver: a size up, or a split,
# which needs a buffer or gate above it whose net is under the split limit,
# and two loads
proc clock_driver_changeable { inst stronger crowded slow_drivers split_limit } {
  if { ![regexp {^(BUFx[0-9]+f?|ICGx[0-9]+(?:DC)?)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> size] } {
    return 0
  }
  if { [dict exists $stronger $size] && ![dict exists $crowded [$inst getName]] } {
    return 1
  }
  set input_pin [expr { [string match ICG* $size] ? "CLK" : "A" }]
  set output_pin [expr { [string match ICG* $size] ? "GCLK" : "Y" }]
  set input_net [[$inst findITerm $input_pin] getNet]
  if { $input_net == "NULL" } {
    return 0
  }
  set upper NULL
  foreach iterm [$input_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set upper [$iterm getInst]
    }
  }
  if { $upper == "NULL" || (![regexp {^(BUFx|ICGx)} [[$upper getMaster] getName]] && [input_loads $input_net] > 1) } {
    return 0
  }
  if { [dict exists $slow_drivers [$upper getName]] && [dict get $slow_drivers [$upper getName]] > $split_limit } {
    return 0
  }
  set output_net [[$inst findITerm $output_pin] getNet]
  if { $output_net == "NULL" } {
    return 0
  }
  return [expr { [input_loads $output_net] >= 2 }]
}

# Each driver of a slow clock net takes the next size up, and the largest
# buffer or gate gets a copy beside it that takes the loads west of their
# median, so that each drives half the net. A driver fed by a slow net whose
# driver a pass can still change is left for a later pass. Returns the slow
# nets and the drivers changed.
proc strengthen_clock_drivers { aim split_limit } {
  set stronger [dict create BUFx4 BUFx6f BUFx6f BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f ICGx3 ICGx4 ICGx4 ICGx5]
  set block [ord::get_db_block]
  set slow_drivers [dict create]
  foreach entry [slow_clock_nets $aim] {
    lassign $entry driver net worst
    dict set slow_drivers [$driver getName] $worst
  }

  # a net over 30 loads is split whatever its slew, within the fanout limit of 32
  set crowded [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 30 && $driver != "NULL" && [regexp {^(BUFx|ICGx)} [[$driver getMaster] getName]] } {
      dict set crowded [$driver getName] $loads
      if { ![dict exists $slow_drivers [$driver getName]] } {
        dict set slow_drivers [$driver getName] 0.0
      }
    }
  }
  set changed 0
  set listed 0
  dict for { name worst } $slow_drivers {
    set inst [$block findInst $name]
    if { [incr listed] <= 10 } {
      utl::info FLW 958 "slow clock net of $name ([[$inst getMaster] getName]), [format %.1f $worst] ps"
    }
    if { ![regexp {^(BUFx[0-9]+f?|ICGx[0-9]+(?:DC)?)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavor] } {
      utl::warn FLW 956 "clock driver $name ([[$inst getMaster] getName]) is not a buffer or clock gate, [format %.1f $worst] ps"
      continue
    }
    # a net slowed by the slew coming into its driver waits while the net
    # above is slow and a pass can still mend it. The root buffer, fed by the
    # controller, and a largest driver of one load are never changed, so
    # nothing waits for them.
    set input_pin [expr { [string match ICG* $size] ? "CLK" : "A" }]
    set upper NULL
    set input_net [[$inst findITerm $input_pin] getNet]
    if { $input_net != "NULL" } {
      foreach iterm [$input_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set upper [$iterm getInst]
        }
      }
    }
    if { $upper != "NULL" && [dict exists $slow_drivers [$upper getName]]
         && [clock_driver_changeable $upper $stronger $crowded $slow_drivers $split_limit] } {
      continue
    }
    if { [dict exists $stronger $size] && ![dict exists $crowded $name] } {
      $inst swapMaster [[ord::get_db] findMaster "[dict get $stronger $size]$flavor"]
      incr changed
      continue
    }

    # A copy loads the net above, so none goes on a net over the split
    # limit. The root's copy is the exception: it stands beside the root and
    # adds one pin of 2.3 fF to the controller's net.
    set root [expr { $upper != "NULL" && ![regexp {^(BUFx|ICGx)} [[$upper getMaster] getName]] }]
    if { !$root && $upper != "NULL" && [dict exists $slow_drivers [$upper getName]]
         && [dict get $slow_drivers [$upper getName]] > $split_limit } {
      utl::warn FLW 960 "clock driver $name is not split, since the net of [$upper getName] above it is over [format %.0f $split_limit] ps"
      continue
    }

    # A copy of the root buffer loads the controller's output, which no step
    # here can strengthen: the root is split once, into two buffers. Five
    # copies took that net to 123.5 ps in the gated layout G6.
    if { $upper != "NULL" && ![regexp {^(BUFx|ICGx)} [[$upper getMaster] getName]] && [input_loads $input_net] > 1 } {
      utl::warn FLW 959 "clock driver $name is fed by [$upper getName] and is not split again"
      continue
    }
    set output_pin [expr { [string match ICG* $size] ? "GCLK" : "Y" }]
    set net [[$inst findITerm $output_pin] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $iterm]
      }
    }
    if { [llength $loads] < 2 } {
      utl::warn FLW 957 "clock driver $name ([[$inst getMaster] getName]) drives one load at [format %.1f $worst] ps and is not split"
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set copy_name "${name}_split"
    for { set index 1 } { [$block findInst $copy_name] != "NULL" } { incr index } {
      set copy_name "${name}_split$index"
    }
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    set copy_net [odb::dbNet_create $block "${copy_name}_net"]
    $copy_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm $output_pin] connect $copy_net
    foreach entry [lrange $loads 0 [expr { [llength $loads] / 2 - 1 }]] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr changed
  }
  return [list [dict size $slow_drivers] $changed]
}

# register and macro clock pins of a clock, each with its arrival and the
# instance that drives its net
proc clock_sink_arrivals { clock_name } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        continue
      }
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { $pin == "" } {
        continue
      }
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if { ![get_property $pin is_register_clock] && !([get_property $cell is_memory] && [get_property $pin is_clock]) } {
        continue
      }
      set names {}
      foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
      }
      if { $names == [list $clock_name] } {
        lappend sinks $pin
      }
    }
    foreach pin $sinks {
      lappend found [list [get_property $pin arrival_max_rise] $driver]
    }
  }
  return $found
}
