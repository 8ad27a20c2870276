export DESIGN_NAME     = igr_lane
export DESIGN_NICKNAME = igr_lane
export PLATFORM        = asap7

# paths
FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT  := $(abspath $(FLOW_DIR)/../..)
export PROJECT_ROOT = $(PROJECT)
export WORK_HOME    = $(PROJECT)/build/igr_lane
FLOORPLAN_OUT       = $(WORK_HOME)/floorplan

# netlist from synthesis, timed by the flow's own wrapper of the functional constraints
export SYNTH_NETLIST_FILES = $(PROJECT)/build/synth/igr_lane/igr_lane.v
export SDC_FILE            = $(FLOW_DIR)/igr_lane.flow.sdc
export LANE_FLOW_SDC       = $(SDC_FILE)

# three threshold flavours, RVT first; repairs see the slow and the fast corner
export CORNER         = WC
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export NUM_CORES     ?= 4

# floorplan: die and pins come from the data flow (floorplan.py)
-include $(FLOORPLAN_OUT)/die.mk
export FOOTPRINT_TCL       = $(FLOORPLAN_OUT)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/post_floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# routing M1 to M6, clocks on M5
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export MIN_CLK_ROUTING_LAYER  = M4
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/parasitics.tcl

# placement
export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
export OR_SEED                = 1

# repair margins in ps, hold kept for the flat timing at the top
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 12

# clock tree
# the port budgets follow the tree, so timing is repaired only after the SDC is read again (post_cts.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
# LVT buffers take some 45 ps off the lane tree, whose insertion counts against the top's 350 ps
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 25 \
  -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# global route, judged by its report before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
