# Hold repair at this stage comes after the design repair, and a hold buffer
# was left driving 19 fF at 0.43 ns of slew (limit 0.32). The design repair
# runs again here, and the guides are written anew for the nets it changed.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
