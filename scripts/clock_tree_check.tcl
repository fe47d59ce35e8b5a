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

proc output_pins { pin } {
  return [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
}

# loads of a net, through buffers and inverters
proc walk { start_net } {
  set tree {}
  set ends {}
  set pending [list $start_net]
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend tree $load
      if { [pass_through $load] } {
        foreach output [output_pins $load] {
          lappend tree $output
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
  return [list $tree $ends]
}

proc slew_of { pin } {
  return [get_property $pin slew_max]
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
  lassign [walk [get_nets $clock]] upper_tree upper_ends
  set gate_clock [get_pins [get_full_name $gate]/CLK]
  if { [lsearch -exact $upper_ends $gate_clock] < 0 } {
    puts "TREE_ERROR $domain: [get_full_name $gate_clock] is not reached from the port $clock"
    continue
  }
  set controller_tree [concat $upper_tree [get_pins -of_objects $gate] [get_pins -of_objects $combine]]

  # combine output to the sinks
  set combine_output [get_pins [get_full_name $combine]/Y]
  lassign [walk [get_nets -of_objects $combine_output]] lower_tree sinks
  set tree [lsort -unique [concat $controller_tree $lower_tree]]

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

  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin $tree {
    set slew [slew_of $pin]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  set limit none
  foreach entry $clock_slew_limits {
    lassign $entry name value
    if { $name == $clock && ($limit == "none" || $value < $limit) } {
      set limit $value
    }
  }
  set over 0
  if { $limit != "none" } {
    foreach pin $tree {
      set slew [slew_of $pin]
      if { $slew > $limit } {
        incr over
        if { $over <= 10 } {
          puts "TREE_SLEW $domain [get_full_name $pin] [format %.1f $slew]"
        }
      }
    }
  }

  set controller_delay [get_property $combine_output arrival_max_rise]
  foreach pin [lrange $others 0 9] {
    puts "TREE_OTHER $domain $pin"
  }
  foreach entry [lrange $foreign 0 9] {
    puts "TREE_FOREIGN $domain $entry"
  }
  puts [format "TREE domain=%s clock=%s registers=%d macros=%d others=%d foreign=%d controller=%.1f\
    insertion_max=%.1f insertion_min=%.1f latest=%s earliest=%s tree_pins=%d slew_max=%.1f slew_pin=%s\
    slew_limit=%s slew_over=%d" $domain $clock $registers $macros [llength $others] [llength $foreign]\
    $controller_delay $latest $earliest $latest_pin $earliest_pin [llength $tree]\
    $worst_slew $worst_slew_pin $limit $over]
}
puts "TREE_DONE"
