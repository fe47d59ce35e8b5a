# Each signal port keeps a buffer between it and the logic. buffer_ports
# leaves out some inputs (test_mode, which case analysis holds, and
# mesh_wdata_valid were among them), and the later repairs took port buffers
# out or put inverters in their place. So the missing buffers go in here,
# and the port nets are kept as they are from here on.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

set added 0
set kept 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  if { $net == "" || $name in $clock_sources } {
    continue
  }
  # supply nets stay free, or global_connect skips them from here on
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  if { [$db_net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [get_property $port direction] == "input" } {
    set logic {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] == "input"
           && ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] } {
        lappend logic $pin
      }
    }
    if { [llength $logic] > 0 } {
      insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $logic \
        -buffer_name port_buffer_$added -net_name port_net_$added
      incr added
    }
  }
  set_dont_touch $net
  incr kept
}
utl::info FLW 940 "port buffers: $added added, $kept port nets kept"

# An output's buffer stands at its pin, so that the port net stays short and
# the long wire lies on the buffer's input, where repair can buffer it.
# Placement left some beside their registers: in the first gated layout the
# buffer of dfi_wrdata[17] stood 97 um from its pin and gave 103 ps there,
# against the 100 ps limit.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  lassign [$driver getLocation] x y
  if { abs($x - $pin_x) + abs($y - $pin_y) <= 20000 } {
    continue
  }
  set x [expr { min(max($pin_x, [$core xMin]), [$core xMax] - [[$driver getMaster] getWidth]) }]
  set y [expr { min(max($pin_y, [$core yMin]), [$core yMax] - [[$driver getMaster] getHeight]) }]
  $driver setLocation $x $y
  incr moved
}
utl::info FLW 941 "$moved output buffers moved to their pins"
