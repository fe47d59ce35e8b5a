source $::env(FLOW_DIR)/scan_common.tcl
source $::env(FLOW_DIR)/location_groups.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# clock domain: the clock ports that a clock net comes from
proc clock_ports { net } {
  global clock_port_cache
  if { [info exists clock_port_cache($net)] } {
    return $clock_port_cache($net)
  }
  set clock_port_cache($net) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set clock_pin [$driver findITerm CLK]
    if { $clock_pin != "NULL" } {
      set inputs [list $clock_pin]
    } else {
      set inputs {}
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] } {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      if { [$input getNet] != "NULL" } {
        lappend ports {*}[clock_ports [$input getNet]]
      }
    }
  }
  set clock_port_cache($net) [lsort -unique $ports]
  return $clock_port_cache($net)
}

set domains [dict create]
foreach clock $::env(SCAN_CLOCKS) {
  dict set domains $clock {}
}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set ports [clock_ports [[$inst findITerm CLK] getNet]]
  set domain {}
  foreach clock $::env(SCAN_CLOCKS) {
    if { [lsearch -exact $ports $clock] >= 0 } {
      lappend domain $clock
    }
  }
  if { [llength $domain] != 1 } {
    utl::error FLW 920 "scan flop [$inst getName] is clocked from {$ports}, not from one of $::env(SCAN_CLOCKS)"
  }
  dict lappend domains $domain $inst
}

# chains shared out by flop count, at least one a domain; each one left over
# goes to the domain with the longest chains
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set shares [dict create]
set given 0
dict for {clock flops} $domains {
  if { [llength $flops] == 0 } {
    continue
  }
  set share [expr { max(1, int($::env(SCAN_CHAINS) * [llength $flops] / double($total))) }]
  dict set shares $clock $share
  incr given $share
}
while { $given < $::env(SCAN_CHAINS) } {
  set longest {}
  set longest_length 0
  dict for {clock share} $shares {
    set length [expr { [llength [dict get $domains $clock]] / double($share) }]
    if { $length > $longest_length } {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr shares $longest
  incr given
}

# bands of rows swept back and forth; lsort is stable, so sorting by sweep
# and then by band gives the sweep within each band
proc location_order { flops band_height } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr { $y / $band_height }]
    lappend keyed [list $band [expr { $band % 2 ? -$x : $x }] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_buffer { name input output x y { cell "" } } {
  if { $cell eq "" } {
    set cell $::env(SCAN_ENABLE_BUFFER)
  }
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  if { $input != "NULL" } {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_location { bterm } {
  lassign [$bterm getFirstPinLocation] found x y
  if { !$found } {
    utl::error FLW 924 "[$bterm getName] has no pin"
  }
  return [list $x $y]
}

# Drivers left without loads go, back to the first net that still has some.
proc remove_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net } {
        return
      }
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# A scan output gets a net of its own: the tied ports may share one net once
# the buffers between them and their tie cell have been removed.
proc free_output_port { bterm } {
  set old [$bterm getNet]
  set old_name [$old getName]
  $bterm disconnect
  remove_unloaded $old

  # A net that keeps the port's name after losing the port reads as a second
  # driver of the port in a written netlist.
  set kept [[ord::get_db_block] findNet $old_name]
  if { $kept != "NULL" && $old_name == [$bterm getName] } {
    $kept rename "[string map {[ _ ] ""} $old_name]_tie"
  }

  set net [new_net "[string map {[ _ ] ""} [$bterm getName]]_net"]
  $bterm connect $net
  return $net
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr { 10 * $row_height }]
set tie_net [$block findNet [scan_tie_name]]
$tie_net setDoNotTouch 0
set scan_enable [[$block findBTerm test_scan_en] getNet]
set scan_flops {}
set chain_index 0
set record [open $::env(SCAN_CHAIN_FILE) w]
puts $record "# SDFH flops drive QN only, so each stage shifts out the complement of what it holds"

dict for {clock count} $shares {
  set ordered [location_order [dict get $domains $clock] $band_height]
  set length [llength $ordered]
  for { set part 0 } { $part < $count } { incr part } {
    set chain [lrange $ordered [expr { $part * $length / $count }] [expr { ($part + 1) * $length / $count - 1 }]]
    set scan_in [$block findBTerm "test_scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "test_scan_out\[$chain_index\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 921 "no scan ports for chain $chain_index"
    }
    puts $record "chain $chain_index clock $clock length [llength $chain] in [$scan_in getName] out [$scan_out getName]"

    # a buffer at the scan input port, where hold repair can add delay
    set port_box [$scan_in getBBox]
    set previous [new_net "scan_in_$chain_index"]
    new_buffer "scan_in_buffer_$chain_index" [$scan_in getNet] $previous \
      [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }] [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
    foreach inst $chain {
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set output [$inst findITerm QN]
      if { [$output getNet] == "NULL" } {
        $output connect [new_net "[$inst getName]_scan_q"]
      }
      set previous [$output getNet]
      puts $record [scan_plain_name $inst]
    }
    puts $record "end"

    # The port net is kept as it is from here on, so its buffer stands at the
    # pin and the long wire from the chain's end stays open to repair.
    set port_net [free_output_port $scan_out]
    lassign [port_location $scan_out] x y
    new_buffer "scan_out_buffer_$chain_index" $previous $port_net $x $y

    lappend scan_flops {*}$chain
    incr chain_index
  }
}
close $record

# Scan enable tree, built upwards from the leaves. Each level splits its
# loads in halves across the wider side of their spread until a part holds
# SCAN_ENABLE_FANOUT at most (SCAN_ENABLE_TREE_FANOUT above the leaves),
# so that every net of the tree spans a compact patch. Runs of a chain, as R9 grouped the leaves, jump between bands and
# domains, and the levels above them spanned the die: the transition limit
# then cost 939 repair buffers on the leaf nets.

proc enable_level { loads pin name buffer_name cell fanout } {
  set drivers {}
  foreach group [location_groups $loads $fanout] {
    set net [new_net "${name}_[llength $drivers]"]
    foreach inst $group {
      [$inst findITerm $pin] connect $net
    }
    lassign [centre $group] x y
    lappend drivers [new_buffer "${buffer_name}_[llength $drivers]" NULL $net $x $y $cell]
  }
  return $drivers
}

# the load-enable clock gates open on scan enable and join its leaves
set enable_loads $scan_flops
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SE" && [string match ICG* [[$inst getMaster] getName]] } {
    lappend enable_loads $inst
  }
}
foreach inst $enable_loads {
  [$inst findITerm SE] disconnect
}
set leaf_buffers [enable_level $enable_loads SE scan_enable_leaf scan_enable_leaf_buffer \
  $::env(SCAN_ENABLE_BUFFER) $::env(SCAN_ENABLE_FANOUT)]
set level 0
set loads $leaf_buffers
while { [llength $loads] > 1 } {
  incr level
  set loads [enable_level $loads A scan_enable_$level scan_enable_buffer_$level \
    $::env(SCAN_ENABLE_TREE_BUFFER) $::env(SCAN_ENABLE_TREE_FANOUT)]
}
set root_net [new_net "scan_enable_root"]
[[lindex $loads 0] findITerm A] connect $root_net
lassign [port_location [$block findBTerm test_scan_en]] x y
new_buffer "scan_enable_port_buffer" $scan_enable $root_net $x $y

# the tie that held SI and SE is unused now
foreach iterm [$tie_net getITerms] {
  if { [$iterm isOutputSignal] } {
    odb::dbInst_destroy [$iterm getInst]
  } else {
    utl::error FLW 922 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still tied"
  }
}
odb::dbNet_destroy $tie_net

utl::info FLW 923 "scan: $chain_index chains ([join [lmap {clock count} $shares { list $clock $count }] {, }]), \
[llength $leaf_buffers] scan enable leaves, $level levels above them"
