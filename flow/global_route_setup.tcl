source $::env(FLOW_DIR)/setup_dont_use.tcl
unset_dont_use $::env(HOLD_ONLY_CELLS)
source $::env(FLOW_DIR)/timing_modes.tcl

# Set here rather than at the floorplan, so that a change restarts global
# routing alone. Clock nets keep to the wider layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GLOBAL_ROUTE_ADJUSTMENT)
