# gatesyn tools/synth.tcl OUT_DIR QUEUE_DEPTH THREADS SOURCES..
lassign $argv out_dir queue_depth threads
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

# libraries, slow corner, macros last
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# barred cells
# Every flop must have a scan twin for the swap after the floorplan, so DFFHQNx1 is the only flop left. The platform's
# weak cells stay barred, except the HB delay cells, which hold repair needs.
set barred {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1* SDF* DHL* DLL* *x1p*_ASAP7*}
foreach cell [get_lib_cells *xp*_ASAP7*] {
  if {![string match HB* [get_name $cell]]} { lappend barred [get_name $cell] }
}
set_dont_use $barred

# registers as written, for the rtl check and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top hooghly_mcs -parameter QUEUE_DEPTH=$queue_depth $sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Transition and fanout are repaired after placement, where the wires are known. Buffering for them here would be
# blind and would change the netlist that the outline was frozen on, so the limits go back to the library's.
set_max_transition 320 [current_design]
set_max_transition 320 -clock_path [all_clocks]
set_max_fanout 1000 [current_design]

# Synthesis passes a clock through a gate whose enable is held by case analysis, and through a mux whose select is.
# Cut tclk where it joins the mclk, fclk and APB trees, as the constraints mean in this mode.
set_case_analysis 0 [get_pins {*_controller.u_combine.u_cell/B u_pclk_mux.u_cell/B1}]

# Port budgets count from the mean clock arrival at the registers. Synthesis would charge its estimate of the tree
# to every port path, so the clocks are taken as arriving at the registers unchanged.
set_clock_latency 0 [all_clocks]

# Synthesis starts the apply acknowledge at the time that its bound into the slow APB clock allows, far behind the mclk
# edge, and then misses every mclk path of that register. The crossing is one wire, so its bound is dropped here.
set_false_path -from [get_cells u_apb_registers.apply_acknowledge_q*] -to [get_cells u_apb_registers.u_acknowledge_sync.stage_q*]

# clock cells of the controllers and the APB clock mux
set_dont_touch [get_cells {*_controller.u_functional_gate.u_cell *_controller.u_test_gate.u_cell *_controller.u_combine.u_cell u_pclk_mux.u_*}]

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/hooghly_mcs.v
report_results > $out_dir/hooghly_mcs.results.rpt
report_estimate -path_count 4 > $out_dir/hooghly_mcs.estimate.rpt
report_cell_usage > $out_dir/hooghly_mcs.cells.rpt
report_design_area > $out_dir/hooghly_mcs.area.rpt
foreach clock {mclk fclk pclk} {
  report_checks -to [get_clocks $clock] -path_count 5 > $out_dir/hooghly_mcs.$clock.paths.rpt
}
report_checks -path_count 20 -format end > $out_dir/hooghly_mcs.worst.rpt

# cells by kind and threshold voltage
set counts [dict create total 0 flops 0 buffers 0 inverters 0 macros 0 LVT 0 RVT 0]
set areas [dict create total 0.0 flops 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  dict incr counts total
  dict set areas total [expr {[dict get $areas total] + $area}]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match DFF* $master]} {
    dict incr counts flops
    dict set areas flops [expr {[dict get $areas flops] + $area}]
  }
  if {[get_property $cell is_buffer]} { dict incr counts buffers }
  if {[get_property $cell is_inverter]} { dict incr counts inverters }
  if {[string match *_L $master]} { dict incr counts LVT }
  if {[string match *_R $master]} { dict incr counts RVT }
}
set report [open $out_dir/hooghly_mcs.count.rpt w]
puts $report "queue_depth $queue_depth"
dict for {name value} $counts { puts $report "cells_$name $value" }
dict for {name value} $areas { puts $report [format "area_%s_um2 %.1f" $name $value] }
close $report
