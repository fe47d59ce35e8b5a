foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBS) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)

# Clock-path transition limits are noted as the SDC sets them, because
# OpenSTA gives no query for them.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition { args } {
  global clock_slew_limits
  if { [lsearch -exact $args -clock_path] >= 0 } {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach object [lindex $args end] {
      lappend clock_slew_limits [list [get_name $object] $value]
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $::env(CHECK_SDC)

switch $::env(CHECK_PARASITICS) {
  spef {
    read_spef $::env(CHECK_SPEF)
  }
  extract {
    extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
  }
  placement {
    source $::env(CHECK_LAYER_RC)
    estimate_parasitics -placement
  }
  default {
    error "unknown parasitics source $::env(CHECK_PARASITICS)"
  }
}

# Insertion and skew are read without the OCV derates, which the timer adds
# on its own.
unset_timing_derate
set_propagated_clock [all_clocks]

proc pass_through { pin } {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

# clock pin of a load-enable clock gate
proc gate_clock_pin { pin } {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  return [expr { [string match ICG* [get_name $cell]] && [get_name $pin] == "CLK" }]
}

proc output_pins { pin } {
  return [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
}

# loads of a net, through buffers and inverters, and through clock gates
# where asked
proc walk { start_net { through_gates 0 } } {
  set ends {}
  set pending [list $start_net]
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if { [pass_through $load] || ($through_gates && [gate_clock_pin $load]) } {
        foreach output [output_pins $load] {
          set next [get_nets -quiet -of_objects $output]
          if { $next != "" } {
            lappend pending $next
          }
        }
      } else {
        lappend ends $load
      }
    }
  }
  return $ends
}

# A port's net is taken from its term, because the timer gives none for the
# port's pin.
proc pin_net { pin } {
  if { [get_property $pin is_port] } {
    return [[$pin term] net]
  }
  return [get_nets -quiet -of_objects $pin]
}

# outputs of a pin's cell that carry the clock
proc clock_outputs { pin name } {
  set found {}
  foreach output [output_pins $pin] {
    foreach clock [get_property $output clocks] {
      if { [get_name $clock] == $name } {
        lappend found $output
        break
      }
    }
  }
  return $found
}

# every pin that carries a clock, from its sources through each cell whose
# outputs the timer gives the same clock, and the loads where it stops
proc clock_tree_pins { clock } {
  set name [get_name $clock]
  set tree {}
  set sinks 0
  set seen [dict create]
  set pending {}
  foreach source [get_property $clock sources] {
    if { [get_property $source direction] == "input" && ![get_property $source is_port] } {
      dict set seen [get_full_name $source] 1
      lappend tree $source
      lappend pending {*}[clock_outputs $source $name]
    } else {
      lappend pending $source
    }
  }
  while { [llength $pending] } {
    set pending [lassign $pending driver]
    if { [dict exists $seen [get_full_name $driver]] } {
      continue
    }
    dict set seen [get_full_name $driver] 1
    lappend tree $driver
    set net [pin_net $driver]
    if { $net == "" || $net == "NULL" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if { [dict exists $seen [get_full_name $load]] } {
        continue
      }
      dict set seen [get_full_name $load] 1
      lappend tree $load
      set outputs [clock_outputs $load $name]
      if { $outputs == "" } {
        incr sinks
      }
      lappend pending {*}$outputs
    }
  }
  return [list $tree $sinks]
}

# Scan enable opens every load-enable clock gate in shift mode, but the timer
# passes no rising edge through a gate whose test pin is held at 1, which
# leaves the registers behind it unclocked. The case is moved from the port to
# the scan flops' own pins, so that the gates pass the clock.
if { $::env(CHECK_MODE) == "shift" } {
  unset_case_analysis [get_ports test_scan_en]
  set scan_pins {}
  set enable_net [get_nets -quiet test_scan_en]
  if { $enable_net == "" } {
    error "no net test_scan_en"
  }
  foreach pin [walk $enable_net] {
    if { ![string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]] } {
      lappend scan_pins $pin
    }
  }
  set_case_analysis 1 $scan_pins
}

set root_clock [dict create func {mclk mclk fclk fclk} capture {mclk mclk fclk fclk} shift {mclk tclk fclk tclk}]
set root_gate [dict create func u_functional_gate capture u_functional_gate shift u_test_gate]

foreach domain $::env(CHECK_DOMAINS) {
  set clock [dict get $root_clock $::env(CHECK_MODE) $domain]
  set controller u_${domain}_controller
  set gate [get_cells -quiet $controller.[dict get $root_gate $::env(CHECK_MODE)].u_cell]
  set combine [get_cells -quiet $controller.u_combine.u_cell]
  if { $gate == "" || $combine == "" } {
    puts "TREE_ERROR $domain: no gate or combine cell in $controller"
    continue
  }

  # block pin to the gate of this mode
  set upper_ends [walk [get_nets $clock]]
  set gate_clock [get_pins [get_full_name $gate]/CLK]
  if { [lsearch -exact $upper_ends $gate_clock] < 0 } {
    puts "TREE_ERROR $domain: [get_full_name $gate_clock] is not reached from the port $clock"
    continue
  }

  # combine output to the sinks
  set combine_output [get_pins [get_full_name $combine]/Y]
  set sinks [walk [get_nets -of_objects $combine_output] 1]

  set registers 0
  set macros 0
  set others {}
  set foreign {}
  set count 0
  foreach sink $sinks {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $sink]]
    if { [get_property $cell is_memory] && [get_property $sink is_clock] } {
      incr macros
    } elseif { [get_property $sink is_register_clock] } {
      incr registers
    } else {
      lappend others [get_full_name $sink]
      continue
    }
    set names {}
    foreach sink_clock [get_property $sink clocks] {
      lappend names [get_name $sink_clock]
    }
    if { $names != [list $clock] } {
      lappend foreign "[get_full_name $sink]:{$names}"
    }
    set arrival [get_property $sink arrival_max_rise]
    if { $count == 0 || $arrival > $latest } {
      set latest $arrival
      set latest_pin [get_full_name $sink]
    }
    if { $count == 0 || $arrival < $earliest } {
      set earliest $arrival
      set earliest_pin [get_full_name $sink]
    }
    incr count
  }
  if { $count == 0 } {
    puts "TREE_ERROR $domain: no register or macro clock pin below [get_full_name $combine]"
    continue
  }

  set controller_delay [get_property $combine_output arrival_max_rise]
  foreach pin [lrange $others 0 9] {
    puts "TREE_OTHER $domain $pin"
  }
  foreach entry [lrange $foreign 0 9] {
    puts "TREE_FOREIGN $domain $entry"
  }
  puts [format "TREE domain=%s clock=%s registers=%d macros=%d others=%d foreign=%d controller=%.1f\
    insertion_max=%.1f insertion_min=%.1f latest=%s earliest=%s" $domain $clock $registers $macros\
    [llength $others] [llength $foreign] $controller_delay $latest $earliest $latest_pin $earliest_pin]
}

# slew at every pin of every clock's tree
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
puts "CLOCKS [lsort $clock_names]"

foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit none
  foreach entry $clock_slew_limits {
    lassign $entry limit_clock value
    if { $limit_clock == $name && ($limit == "none" || $value < $limit) } {
      set limit $value
    }
  }

  lassign [clock_tree_pins $clock] tree tree_sinks
  set worst_slew 0.0
  set worst_slew_pin none
  set over 0
  set gate_pins 0
  set gate_over 0
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    set gate_pin 0
    if { [string first / [get_full_name $pin]] >= 0 } {
      set gate_pin [string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]
    }
    incr gate_pins $gate_pin
    if { $gate_pin && $limit != "none" && $slew > $limit } {
      incr gate_over
    }
    if { $worst_slew_pin == "none" || $slew > $worst_slew } {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if { $limit != "none" && $slew > $limit } {
      incr over
      if { $over <= 10 } {
        puts "CLOCK_SLEW $name [get_full_name $pin] [format %.1f $slew]"
      }
    }
  }
  puts [format "CLOCK clock=%s pins=%d sinks=%d slew_max=%.1f slew_pin=%s slew_limit=%s slew_over=%d gate_pins=%d gate_over=%d"\
    $name [llength $tree] $tree_sinks $worst_slew $worst_slew_pin $limit $over $gate_pins $gate_over]
}
puts "TREE_DONE"
