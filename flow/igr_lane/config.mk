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

# slow corner only, three threshold flavours, RVT first
export CORNER        = WC
export ASAP7_USE_VT  = RVT LVT SLVT
export NUM_CORES    ?= 4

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
