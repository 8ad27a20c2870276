IMPOST_IGR_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IMPOST_IGR_ROOT := $(abspath $(IMPOST_IGR_FLOW)/../..)
IMPOST_IGR_BUILD ?= $(IMPOST_IGR_ROOT)/build/impost_igr
export IMPOST_IGR_ROOT

export DESIGN_NAME = impost_igr
export DESIGN_NICKNAME = impost_igr
export PLATFORM = asap7

# slow corner: SS, 0.63 V, 100 C; the three threshold flavours of synthesis, RVT first
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# netlist and constraints come from synthesis (tools/)
export SYNTH_NETLIST_FILES ?= $(IMPOST_IGR_ROOT)/build/synth/impost_igr/impost_igr.v
export SDC_FILE ?= $(IMPOST_IGR_FLOW)/impost_igr.flow.sdc
export IMPOST_IGR_FLOW_SDC = $(IMPOST_IGR_FLOW)/impost_igr.flow.sdc

# partition views: the placed partition's abstract and slow-corner timing model
LANE_VIEWS ?= $(IMPOST_IGR_ROOT)/build/igr_lane/abstract
LANE_LEF ?= $(LANE_VIEWS)/igr_lane.lef
LANE_LIB ?= $(LANE_VIEWS)/igr_lane_slow.lib
LANE_FAST_LIB ?= $(LANE_VIEWS)/igr_lane_fast.lib

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef $(LANE_LEF)
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib $(LANE_LIB)

MEMORY_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib

# repairs see the slow and the fast corner; the memories have one view for both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_FAST_LIB)
export LAYER_PARASITICS_FILE = $(IMPOST_IGR_FLOW)/parasitics.tcl

# the memories ship no layout; the partitions' comes from their own flow
export GDS_ALLOW_EMPTY = fake.*
LANE_GDS ?= $(IMPOST_IGR_ROOT)/build/igr_lane/final/igr_lane.gds
export ADDITIONAL_GDS = $(LANE_GDS)

# floorplan: outline, slots and pin spans from floorplan.py
export IMPOST_IGR_FLOORPLAN = $(IMPOST_IGR_BUILD)/floorplan/floorplan.tcl
-include $(IMPOST_IGR_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(IMPOST_IGR_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(IMPOST_IGR_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(IMPOST_IGR_FLOW)/pdn.tcl
export POST_PDN_TCL = $(IMPOST_IGR_FLOW)/post_pdn.tcl
export POST_FLOORPLAN_TCL = $(IMPOST_IGR_FLOW)/post_floorplan.tcl

# routing: signals on M2 to M7, M8 and M9 for the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(IMPOST_IGR_FLOW)/fastroute.tcl

# placement: port buffers and the lane strip fences come from the hook
export PLACE_DENSITY = 0.40
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(IMPOST_IGR_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(IMPOST_IGR_FLOW)/place_end.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# repair margins in ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# The router's repair options, read by the tree step, global route and the ECO step, mend hold only where
# a check is under its margin. The ECO step's repair on the routed parasitics gives the last margin.
export REPAIR_OPTIONS_TCL = $(IMPOST_IGR_ROOT)/tools/repair_options.tcl

# clock tree, routing and finishing
include $(IMPOST_IGR_FLOW)/post_place.mk
