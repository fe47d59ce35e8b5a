source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_STAGE_ODB)

# after the tree the port budgets follow the clock arrivals
set routed [expr { [info exists ::env(FLOW_TIMING_ROUTED)] && $::env(FLOW_TIMING_ROUTED) }]
if { $routed } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)

if { $routed } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc slack_summary { args } {
  set ends [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  set worst [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $worst] == 0 } {
    return {}
  }
  set total 0.0
  foreach end $ends {
    set total [expr { $total + [get_property $end slack] }]
  }
  return [format "%10.1f %12.1f %8d" [get_property [lindex $worst 0] slack] $total [llength $ends]]
}

set functional {mclk fclk pclk}
set report [open $::env(FLOW_TIMING_REPORT) w]
puts $report [format "%-22s %10s %12s %8s" "launch > capture" "WNS (ps)" "TNS (ps)" failing]
foreach capture [concat $functional tclk] {
  foreach launch [concat $functional tclk] {
    set summary [slack_summary -from [get_clocks $launch] -to [get_clocks $capture]]
    if { $summary != {} } {
      puts $report [format "%-22s %s" "$launch > $capture" $summary]
    }
  }
}
set summary [slack_summary -from [get_ports test_scan_en]]
if { $summary != {} } {
  puts $report [format "%-22s %s" "test_scan_en" $summary]
}
close $report

foreach clock $functional {
  report_checks -path_delay max -from [get_clocks $clock] -to [get_clocks $clock] -format full_clock_expanded \
    -fields {slew cap fanout}
}
report_checks -path_delay max -from [get_ports test_scan_en] -format full_clock_expanded
check_setup -verbose
report_design_area
