# Clock gates and leaf buffers on a leaf cluster, and single flops, in one corner.
# env: GATING_LIBS, GATING_NETLIST, GATING_PERIOD_PS, GATING_SLEW_PS, GATING_WIRE_FF, GATING_OUT

foreach lib $::env(GATING_LIBS) { read_liberty $lib }
read_verilog $::env(GATING_NETLIST)
link_design gating_cells

create_clock -name clock -period $::env(GATING_PERIOD_PS) [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition $::env(GATING_SLEW_PS) [get_ports clk]
set_input_delay 0 -clock clock [get_ports {en se d0 d1 dh dt}]
foreach net [get_nets load_*] { set_load $::env(GATING_WIRE_FF) $net }

# data and scan enable held, D at either level or toggling with the output held
set_power_activity -input_ports {se d0} -density 0 -duty 0
set_power_activity -input_ports {d1} -density 0 -duty 1
set_power_activity -input_ports {dh} -density 0 -duty 0.5
set_power_activity -input_ports {dt} -activity 0.5 -duty 0.5
set_power_activity -pins [get_pins -quiet {flop_*_dh/QN flop_*_dt/QN}] -density 0 -duty 0.5

set scene [sta::cmd_scene]
set out [open $::env(GATING_OUT) w]
puts $out "instance\tcell\tenable\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tslew_rise_ps\tslew_fall_ps\tdelay_rise_ps\tsetup_ps\tclock_pin_ff\tarea_um2\td_toggles_per_s"
foreach duty {0 1} {
  set_power_activity -input_ports {en} -density 0 -duty $duty
  foreach inst [get_cells {icg_* buf_* flop_*}] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst $scene]
    set slew_rise {}
    set slew_fall {}
    set delay {}
    set setup {}
    set clock_pin [get_property [lindex [get_lib_pins */$cell/[expr {[string match BUF* $cell] ? "A" : "CLK"}]] 0] capacitance]
    set area [get_property [lindex [get_lib_cells */$cell] 0] area]
    set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[regexp {^(ICG|BUF)} $cell] && $output ne ""} {
      set slew_rise [get_property $output slew_max_rise]
      set slew_fall [get_property $output slew_max_fall]
      set delay [get_property $output arrival_max_rise]
    }
    # enable and data arrive at 0 from their ports, so the slack to the next edge leaves the setup
    if {[regexp {^(ICG|SDF|DFF)} $cell]} {
      set path [find_timing_paths -to [get_pins $name/[expr {[string match ICG* $cell] ? "ENA" : "D"}]] -path_delay max]
      if {$path ne ""} {
        set setup [expr {$::env(GATING_PERIOD_PS) - [get_property $path slack]}]
      }
    }
    set toggles {}
    if {[regexp {^(SDF|DFF)} $cell]} { set toggles [lindex [get_property [get_pins $name/D] activity] 0] }
    puts $out [join [list $name $cell $duty {*}$power $slew_rise $slew_fall $delay $setup $clock_pin $area $toggles] \t]
  }
}
close $out
puts "GATING CELLS DONE"
