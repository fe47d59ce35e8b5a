foreach liberty $::env(FLOW_TIMING_LIBS) {
  read_liberty $liberty
}
read_db $::env(FLOW_STAGE_ODB)

# After the tree the port budgets follow the clock arrivals, which the
# constraints measure when they are read. The wires must be known by then.
set parasitics $::env(FLOW_TIMING_PARASITICS)
set tree_built [expr { $::env(FLOW_TIMING_CLOCK_TREE) == 1 }]
if { $parasitics != "placement" } {
  read_spef $parasitics
  set parasitics "extracted ($parasitics)"
}
set ::clock_tree_built $tree_built
read_sdc $::env(FLOW_TIMING_SDC)
if { $tree_built } {
  set_propagated_clock [all_clocks]
}
if { $parasitics == "placement" } {
  source $::env(FLOW_LAYER_RC)
  estimate_parasitics -placement
  set parasitics "estimated (placement)"
}

proc clock_name { clock } {
  if { $clock == "" || $clock == "NULL" } {
    return none
  }
  return [get_name $clock]
}

proc bus_name { pin } {
  regsub {\[\d+\]$} [get_full_name $pin] {} name
  return $name
}

# worst slack, total negative slack, failing and timed endpoints
proc add_path { rows_name key slack } {
  upvar $rows_name rows
  if { ![dict exists $rows $key] } {
    dict set rows $key [list $slack 0.0 0 0]
  }
  lassign [dict get $rows $key] worst total failing count
  if { $slack < $worst } {
    set worst $slack
  }
  if { $slack < 0 } {
    set total [expr { $total + $slack }]
    incr failing
  }
  dict set rows $key [list $worst $total $failing [incr count]]
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
set all_paths 10000000
set report [open $::env(FLOW_TIMING_REPORT) w]
puts $report "stage      $::env(FLOW_TIMING_STAGE)"
puts $report "mode       $::env(FLOW_TIMING_MODE)"
puts $report "corner     $::env(FLOW_TIMING_CORNER)"
puts $report "database   $::env(FLOW_STAGE_ODB)"
puts $report "clocks     [expr { $tree_built ? {propagated} : {ideal} }]"
puts $report "parasitics $parasitics"
puts $report [format "%-6s %-24s %10s %12s %8s %9s" check group "WNS (ps)" "TNS (ps)" failing endpoints]

foreach { check delay } { setup max hold min } {
  set rows {}

  # clocked paths by launch and capture clock
  foreach capture $clocks {
    foreach launch $clocks {
      foreach end [find_timing_paths -path_delay $delay -path_group $capture -from [get_clocks $launch] \
          -to [get_clocks $capture] -group_path_count $all_paths -endpoint_path_count 1] {
        add_path rows "$launch > $capture" [get_property $end slack]
      }
    }
  }

  # Exceptions of set_max_delay form a group of their own. Their paths are
  # sorted by the port they start or end at, or else taken as crossings.
  foreach end [find_timing_paths -path_delay $delay -path_group [list "path delay"] -group_path_count $all_paths \
      -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if { [get_property $start is_port] } {
      set key [bus_name $start]
    } elseif { [get_property $finish is_port] } {
      set key [bus_name $finish]
    } else {
      set key crossings
    }
    add_path rows $key [get_property $end slack]
  }

  foreach { group label } { asynchronous async "gated clock" gating } {
    foreach end [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count $all_paths \
        -endpoint_path_count 1] {
      set launch [clock_name [get_property $end startpoint_clock]]
      set capture [clock_name [get_property $end endpoint_clock]]
      add_path rows "$label $launch > $capture" [get_property $end slack]
    }
  }

  # A failing path in no group above is reported, never dropped.
  set sorted_failing 0
  set sorted_worst 1e30
  dict for { key row } $rows {
    incr sorted_failing [lindex $row 2]
    set sorted_worst [expr { min($sorted_worst, [lindex $row 0]) }]
  }
  set failing [find_timing_paths -path_delay $delay -group_path_count $all_paths -endpoint_path_count 1 -slack_max 0]
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if { [llength $failing] > $sorted_failing || ($worst != "" && [get_property $worst slack] < $sorted_worst) } {
    foreach end $failing {
      add_path rows unsorted [get_property $end slack]
    }
  }

  foreach key [lsort [dict keys $rows]] {
    lassign [dict get $rows $key] worst total failing count
    puts $report [format "%-6s %-24s %10.1f %12.1f %8d %9d" $check $key $worst $total $failing $count]
  }
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
check_setup -verbose
