export DESIGN_NAME = hooghly_mcs
export DESIGN_NICKNAME = hooghly_mcs
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# flops, queues and scheduler are LVT, the rest RVT; repair may use SLVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# setup at the slow corner, hold at both; the macros have a typical view only,
# which both corners take
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# delay cells for hold repair alone
export HOLD_ONLY_CELLS = HB*_ASAP7*

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
export SKIP_REPORT_METRICS = 1

# floorplan
# The core of release 1.2, which the chip's floorplan holds: without it the
# outline follows the synthesized area, and the clock-gated netlist shrank
# the die to 234.848 x 119.610 um.
export CORE_SIZE = 237.924 119.070
include $(FLOW_PLAN_DIR)/outline.mk
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/setup_dont_use.tcl
export FLOORPLAN_PLAN = $(FLOW_PLAN_DIR)/plan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/placement_plan.tcl

# The chip's mesh owns every third M7 track. The floorplan sets the phase,
# counted from the die's first track, with the die width (outline.mk).
export MESH_TRACK_LAYER = M7
export MESH_TRACK_PERIOD = 3

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# synchronizer stages and clock-controller flops stay plain flops, off the chains
export SCAN_EXCLUDE = *_sync*.stage_q* u_mclk_controller.* u_fclk_controller.*
export POST_PDN_TCL = $(FLOW_DIR)/post_grid.tcl

# placement
export PLACE_DENSITY = 0.62
# Timing weights the nets of global placement, and its own buffering is not
# kept. Kept, it added 16,000 buffers that the repairs after it did not need.
export GPL_KEEP_OVERFLOW = 0
# Setup is repaired after the placement's repair for the limits, and again
# after the tree, by sizing, pin swaps and threshold swaps. The router takes
# unbuffer as leave to buffer nets anew, which added 3,800 cells in R7 and
# 6,900 at placement with the buffering above left out.
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export SETUP_MOVE_SEQUENCE = sizeup,swap,vt_swap
# Repairs aim 10% inside the transition and load limits, since the routed
# wires come out a little longer than the estimates.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
export SCAN_CHAINS = 16
export SCAN_CLOCKS = mclk fclk pclk
# The scan enable leaves keep the plan's fanout limit of 32: a leaf drives
# 32 enable pins (about 30 fF) in a compact patch. BUFx4 gave 146 ps at SS on
# 36 fF and BUFx8 82 ps (median), near the repair's aim of 90, so the leaves
# take BUFx12f. Above them, BUFx16f drives 8 loads a net: with 16 over the
# die the top net read 450 ps, and the repair split half the leaf nets.
export SCAN_ENABLE_FANOUT = 32
export SCAN_ENABLE_BUFFER = BUFx12f_ASAP7_75t_R
export SCAN_ENABLE_TREE_FANOUT = 8
export SCAN_ENABLE_TREE_BUFFER = BUFx16f_ASAP7_75t_R
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export PORT_BUFFER = BUFx4_ASAP7_75t_SL

# clock tree
# The macros' clock pins are taken off the nets before the tree is built and
# hung on the register tree after, so that no separate macro tree is built.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# BUFx16f may drive the nets above the leaves. Driven by BUFx12f, those nets
# of about 20 leaf buffers and the macro clock taps read up to 77 ps at SS.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -no_inverters -max_skew 45 -max_slew 60 \
  -sink_clustering_enable -sink_clustering_size 30 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
# Load-enable clock gates stand at the leaf level, and every gate's clock pin
# loads the level above at every edge. The DC gates' clock pins are 5.7 fF,
# and 533 of them cost 1.7 mW of switching there in the first gated layout,
# so the gates are the plain ones, with 2.1 fF. At SS with 40 ps coming in,
# ICGx5 reaches 45 ps with 16 fF and ICGx3 with 10 fF, against about 1.3 fF a
# register on the placement estimate: a gate clocks 10 registers at most, and
# parts of 6 or fewer take ICGx3. They are SLVT, 8 ps faster than LVT at that
# load, which lines the gated registers up with those on leaf buffers.
export CLOCK_GATE_FANOUT = 10
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
export CLOCK_GATE_SMALL = 6
export CLOCK_GATE_SMALL_CELL = ICGx3_ASAP7_75t_SL
# Hold repair aims 4 ps past the 8 ps uncertainty. R7's routed hold read
# 1 ps under the flow's estimate at FF.
export HOLD_SLACK_MARGIN = 4

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export MIN_CLK_ROUTING_LAYER = M5
export GLOBAL_ROUTE_ADJUSTMENT = 0.2

# detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill_rows.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_slew_eco.tcl

# finishing
