# The mesh tracks are reserved once the grid stands. With the obstructions in
# place beforehand, pdngen drops every M5 to M8 stack, although each keeps its
# M7 metal on one own track at the layer's spacing from the reserved ones.
source $::env(FLOW_DIR)/mesh_tracks.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
