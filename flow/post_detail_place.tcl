# On the mended RTL of R14 the setup repair after placement took its moves
# back and left -159 ps, and a second round in the same step still left
# -40.8 ps, while a round on the legal placement closed setup. A round
# runs here whenever the legal placement misses.
source $::env(FLOW_DIR)/setup_dont_use.tcl
estimate_parasitics -placement
if { [sta::worst_slack -max] < 0 } {
  utl::info FLW 966 "setup [format %.1f [sta::worst_slack -max]] ps on the legal placement, repaired again"
  repair_timing_helper -setup
  detailed_placement
  check_placement -verbose
}
