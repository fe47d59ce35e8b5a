# Hold repair at this stage comes after the design repair, and a hold buffer
# was left driving 19 fF at 0.43 ns of slew (limit 0.32). The design repair
# runs again here, and the guides are written anew for the nets it changed.
global_route -start_incremental

# test_mode is held by case analysis in every mode, so repair passes over the
# nets behind it, while sign-off still judges their transitions (the routed
# pclk mux select at 133 ps in R5b). Those nets are static, and placement left
# them as chains of x1 and x2 cells across the die, so each buffer and
# inverter on them gets x4 drive, and the port is freed for this repair alone.
set pending [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
set strengthened 0
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV)x[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $name -> kind flavor] } {
      continue
    }
    set stronger [[ord::get_db] findMaster "${kind}x4$flavor"]
    if { $stronger != "NULL" && ![regexp {^(BUF|INV)x([4-9]|1[0-9])} $name] } {
      $inst swapMaster $stronger
      incr strengthened
    }
    lappend pending [[$inst findITerm Y] getNet]
  }
}
utl::info FLW 950 "$strengthened cells behind test_mode given x4 drive"
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# Repair leaves clock nets alone, and the tree builder plans them on
# estimates: routed leaf nets and macro clock taps of R9's first layouts read
# up to 74 ps at SS against the 60 ps limit. A clock net with a pin over
# 45 ps on the global routes gets a stronger driver, or a second one, and
# hold is repaired again for the clock arrivals that moved. Routed, such
# nets read up to 11 ps above their global-route estimate, so a second
# driver goes only on a net under 49 ps.
estimate_parasitics -global_routing
set clock_slew_aim 45.0
source $::env(FLOW_DIR)/clock_slews.tcl
lassign [strengthen_clock_drivers $clock_slew_aim 49.0] slow_nets strengthened
utl::info FLW 955 "$slow_nets clock nets over [format %.0f $clock_slew_aim] ps, $strengthened drivers made stronger or split"
if { $strengthened > 0 } {
  repair_timing_helper -hold
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
