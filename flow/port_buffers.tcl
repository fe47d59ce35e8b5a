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
