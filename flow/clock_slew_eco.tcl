# Routed clock nets read up to 18 ps above their global-route estimate in R9,
# over the 60 ps clock-path limit at the macro clock taps and in the mesh
# register channel. The driver of a routed clock net with a pin over 56 ps at
# SS takes the SLVT buffer of the same size, which keeps its footprint and
# every wire.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef

set clock_slew_aim 56.0
source $::env(FLOW_DIR)/clock_slews.tcl
set swapped 0
set left {}
foreach entry [slow_clock_nets $clock_slew_aim] {
  lassign $entry driver net worst
  set master [[$driver getMaster] getName]
  if { [regexp {^((?:BUFx[0-9]+f?|ICGx[0-9]+(?:DC)?)_ASAP7_75t_)(L|R)$} $master -> size flavor] } {
    $driver swapMaster [[ord::get_db] findMaster "${size}SL"]
    incr swapped
    utl::info FLW 961 "[$driver getName] $master to SLVT, [format %.1f $worst] ps on [$net getName]"
  } else {
    lappend left "[$net getName] ([format %.1f $worst] ps, $master)"
  }
}
utl::info FLW 962 "routed clock nets over [format %.0f $clock_slew_aim] ps: $swapped drivers to SLVT"
foreach entry $left {
  utl::warn FLW 963 "routed clock net $entry has no SLVT swap left"
}

# On the RTL with batch writes (R15) the read buffer's macro clock buffers and
# a crowded write-queue leaf arrived 62.5 ps after the earliest mclk
# registers at SS, over the 60 ps skew limit. The drivers of the latest sinks
# of each fast clock take SLVT, a few picoseconds at a time, until the spread
# is within the aim.
set clock_skew_aim 54.0
foreach clock_name {mclk fclk} {
  set swaps 0
  while { 1 } {
    set arrivals [lsort -real -index 0 [clock_sink_arrivals $clock_name]]
    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    if { $latest - $earliest <= $clock_skew_aim } {
      break
    }
    set round 0
    foreach entry [lreverse $arrivals] {
      lassign $entry arrival driver
      if { $arrival < $latest - 2.0 } {
        break
      }
      set master [[$driver getMaster] getName]
      if { [regexp {^((?:BUFx[0-9]+f?|ICGx[0-9]+(?:DC)?)_ASAP7_75t_)(L|R)$} $master -> size flavor] } {
        $driver swapMaster [[ord::get_db] findMaster "${size}SL"]
        utl::info FLW 967 "[$driver getName] $master to SLVT, sinks of $clock_name at [format %.1f $arrival] ps"
        incr round
      }
    }
    if { $round == 0 } {
      utl::warn FLW 968 "$clock_name: no SLVT swap left for its latest sinks"
      break
    }
    incr swaps $round
  }
  utl::info FLW 969 "$clock_name sinks from [format %.1f $earliest] to [format %.1f $latest] ps, $swaps drivers to SLVT"
}

# Setup misses on the routed wires, mostly port paths that hold repair padded
# for clock arrivals that later moved, take threshold swaps alone, which keep
# every footprint and wire. The constraints are read again in every mode, so
# that the port budgets follow the routed tree. Hold is read again at
# sign-off and in the routed slack check.
source $::env(FLOW_DIR)/timing_modes.tcl
report_worst_slack -max
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 2
report_worst_slack -max
report_worst_slack -min
