source $::env(FLOW_DIR)/setup_dont_use.tcl
source $::env(FLOW_DIR)/scan_common.tcl

# Placement repairs for fanout, and would buffer the tie that holds every SI
# and SE until the chains are stitched. The stitch takes that net apart.
[[ord::get_db_block] findNet [scan_tie_name]] setDoNotTouch 1
