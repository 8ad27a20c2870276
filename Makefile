.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all FORCE synth-igr_lane synth-impost_igr place-igr_lane route-igr_lane final-igr_lane abstract-igr_lane \
  check-igr_lane picture-igr_lane picture-igr_lane-placed

include tools/tools.mk
-include flow/impost_igr/impost_igr.mk

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

all: place-igr_lane final-igr_lane abstract-igr_lane check-igr_lane $(if $(wildcard flow/impost_igr/impost_igr.mk),impost_igr)

# a stamp file holds the sums of its inputs and is rewritten only when they change
define stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(1)) > $@.new
	@echo '$(strip $(2))' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# sources
COMMON_RTL = rtl/igr_pkg.sv rtl/igr_sync.sv rtl/igr_reset_sync.sv rtl/igr_clock_mux.sv \
  rtl/igr_gray_counter.sv rtl/igr_cfg_send.sv rtl/igr_cfg_recv.sv
LANE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/igr_lane_*.sv)) rtl/igr_lane.sv
TOP_RTL  ?= rtl/igr_pkg.sv $(filter-out rtl/igr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_MACRO_LIBS ?=
TOP_MACRO_LEFS ?=

# synthesis
SYNTH = build/synth

$(SYNTH)/igr_lane/inputs.sha: $(LANE_RTL) constraints/igr_lane.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LANE_RTL))

$(SYNTH)/igr_lane/igr_lane.v: $(SYNTH)/igr_lane/inputs.sha
	$(call synthesize,igr_lane,$(@D),$(LANE_RTL),constraints/igr_lane.func.sdc)

$(SYNTH)/impost_igr/inputs.sha: $(TOP_RTL) $(TOP_MACRO_LIBS) constraints/impost_igr.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(filter-out FORCE,$^),$(TOP_RTL) $(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS))

$(SYNTH)/impost_igr/impost_igr.v: $(SYNTH)/impost_igr/inputs.sha
	$(call synthesize,impost_igr,$(@D),$(TOP_RTL),constraints/impost_igr.func.sdc,igr_lane,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

synth-igr_lane: $(SYNTH)/igr_lane/igr_lane.v
synth-impost_igr: $(SYNTH)/impost_igr/impost_igr.v

# partition layout, through detailed placement
LANE_FLOW    = flow/igr_lane
LANE_CONFIG  = $(LANE_FLOW)/config.mk
LANE_WORK    = build/igr_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/igr_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/asap7/igr_lane/base
LANE_STAMPS  = $(LANE_WORK)/stamps
LANE_PLAN    = $(LANE_WORK)/floorplan
LANE_SETTINGS = $(LANE_CONFIG) tools/tools.mk

# $(call lane_stage,NAME,PREVIOUS_STAGE,PREVIOUS_RESULT,INPUTS,STEPS)
define lane_stage
$(LANE_STAMPS)/$(1).sha: $(2) $(4) FORCE
	$$(call stamp,$(3) $(4))

$(LANE_STAMPS)/$(1).done: $(LANE_STAMPS)/$(1).sha
	$(5)
	touch $$@
endef

$(LANE_PLAN)/inputs.sha: $(SYNTH)/igr_lane/igr_lane.v $(LANE_FLOW)/floorplan.py $(LANE_FLOW)/floorplan.toml FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE_PLAN)/die.mk: $(LANE_PLAN)/inputs.sha
	$(PYTHON) $(LANE_FLOW)/floorplan.py --netlist $(SYNTH)/igr_lane/igr_lane.v \
	  --settings $(LANE_FLOW)/floorplan.toml $(addprefix --lef ,$(ASAP7_CELL_LEFS)) --out $(@D)

# the floorplan script writes these beside die.mk; the rule lets a parallel make wait for them
$(LANE_PLAN)/pins.tcl $(LANE_PLAN)/groups.tcl $(LANE_PLAN)/scan.tcl: $(LANE_PLAN)/die.mk ;

LANE_SDC = $(LANE_FLOW)/igr_lane.flow.sdc constraints/igr_lane.func.sdc

$(eval $(call lane_stage,1_synth,$(SYNTH)/igr_lane/igr_lane.v $(LANE_PLAN)/die.mk,$(SYNTH)/igr_lane/igr_lane.v,$(LANE_SETTINGS) $(LANE_SDC), \
  mkdir -p $(LANE_RESULTS) && cp $(SYNTH)/igr_lane/igr_lane.v $(LANE_RESULTS)/1_2_yosys.v \
  && cp $(LANE_FLOW)/igr_lane.flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc \
  && $(call flow_step,$(LANE_CONFIG),do-1_synth)))

$(eval $(call lane_stage,floorplan,$(LANE_STAMPS)/1_synth.done $(LANE_PLAN)/die.mk,$(LANE_RESULTS)/1_synth.odb \
  $(LANE_PLAN)/die.mk $(LANE_PLAN)/pins.tcl $(LANE_PLAN)/groups.tcl,$(LANE_SETTINGS) $(LANE_FLOW)/post_floorplan.tcl \
  flow/scan_swap.tcl $(LANE_FLOW)/pdn.tcl, \
  $(call flow_step,$(LANE_CONFIG),do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)))

$(eval $(call lane_stage,global_place,$(LANE_STAMPS)/floorplan.done,$(LANE_RESULTS)/2_floorplan.odb, \
  $(LANE_SETTINGS) $(LANE_FLOW)/post_global_place.tcl flow/scan_stitch.tcl $(LANE_FLOW)/parasitics.tcl $(LANE_PLAN)/scan.tcl, \
  $(call flow_step,$(LANE_CONFIG),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)))

$(eval $(call lane_stage,resize,$(LANE_STAMPS)/global_place.done,$(LANE_RESULTS)/3_3_place_gp.odb,$(LANE_SETTINGS), \
  $(call flow_step,$(LANE_CONFIG),do-3_4_place_resized)))

$(eval $(call lane_stage,detail_place,$(LANE_STAMPS)/resize.done,$(LANE_RESULTS)/3_4_place_resized.odb,$(LANE_SETTINGS), \
  $(call flow_step,$(LANE_CONFIG),do-3_5_place_dp do-3_place do-3_place.sdc)))

# timing and area of the placed partition
LANE_SCRIPT_ENV = PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(ASAP7_DIR) RESULTS=$(LANE_RESULTS) \
  LIBS="$(strip $(ASAP7_SLOW_LIBS))" LEFS="$(strip $(ASAP7_LEFS))"

$(eval $(call lane_stage,place_report,$(LANE_STAMPS)/detail_place.done,$(LANE_RESULTS)/3_place.odb, \
  $(LANE_FLOW)/report_place.tcl $(LANE_FLOW)/parasitics.tcl $(LANE_SDC) tools/tools.mk, \
  mkdir -p $(LANE_WORK)/reports && $(LANE_SCRIPT_ENV) REPORTS=$(LANE_WORK)/reports \
  $(call layout_script,$(LANE_FLOW)/report_place.tcl,$(LANE_WORK)/reports/place.log)))

place-igr_lane: $(LANE_STAMPS)/place_report.done

# clock tree, routing and finishing
LANE_SCRIPT_ENV += SLOW_LIBS="$(strip $(ASAP7_SLOW_LIBS))" FAST_LIBS="$(strip $(ASAP7_FAST_LIBS))" \
  RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules REPORTS=$(LANE_REPORTS)
LANE_REPORT = $(LANE_FLOW)/stage_report.tcl

$(eval $(call lane_stage,cts,$(LANE_STAMPS)/detail_place.done,$(LANE_RESULTS)/3_place.odb, \
  $(LANE_SETTINGS) $(LANE_SDC) $(LANE_FLOW)/pre_cts.tcl $(LANE_FLOW)/post_cts.tcl $(LANE_FLOW)/shift_merge.sdc \
  $(LANE_REPORT) $(LANE_FLOW)/parasitics.tcl, \
  $(call flow_step,$(LANE_CONFIG),do-4_1_cts do-4_cts)))

$(eval $(call lane_stage,global_route,$(LANE_STAMPS)/cts.done,$(LANE_RESULTS)/4_cts.odb, \
  $(LANE_SETTINGS) $(LANE_FLOW)/post_global_route.tcl $(LANE_REPORT), \
  $(call flow_step,$(LANE_CONFIG),do-5_1_grt)))

$(eval $(call lane_stage,detail_route,$(LANE_STAMPS)/global_route.done,$(LANE_RESULTS)/5_1_grt.odb,$(LANE_SETTINGS), \
  $(call flow_step,$(LANE_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)))

# timing repair on the extracted, routed partition, in place of the flow's density fill, which ASAP7 lacks:
# shift mode first, then functional mode, each from the committed constraints. Extraction and repair take
# a session each, since extraction drops the router's patches.
LANE_ECO = $(LANE_WORK)/eco
lane_eco = mkdir -p $(LANE_ECO) && $(LANE_SCRIPT_ENV) ECO=$(LANE_ECO) DONT_USE="$(FLOW_DONT_USE)" \
  IN=$(2) OUT=$(3) MODE=$(4) $(call layout_script,$(LANE_FLOW)/$(1).tcl,$(LANE_ECO)/$(1)_$(2).log)

$(eval $(call lane_stage,eco,$(LANE_STAMPS)/detail_route.done,$(LANE_RESULTS)/5_route.odb, \
  $(LANE_FLOW)/eco_extract.tcl $(LANE_FLOW)/eco.tcl $(LANE_REPORT) $(LANE_FLOW)/parasitics.tcl $(LANE_SETTINGS) \
  constraints/igr_lane.func.sdc constraints/igr_lane.shift.sdc, \
  $(call lane_eco,eco_extract,5_route) && $(call lane_eco,eco,5_route,5_4_eco_shift,shift) \
  && $(call lane_eco,eco_extract,5_4_eco_shift) && $(call lane_eco,eco,5_4_eco_shift,6_1_fill,func)))

LANE_FINAL = $(LANE_WORK)/final

$(eval $(call lane_stage,final,$(LANE_STAMPS)/eco.done,$(LANE_RESULTS)/6_1_fill.odb,$(LANE_SETTINGS), \
  $(call flow_step,$(LANE_CONFIG),do-6_final.sdc do-6_report do-gds) \
  && mkdir -p $(LANE_FINAL) && cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL)/igr_lane.def \
  && cp $(LANE_RESULTS)/6_final.gds $(LANE_FINAL)/igr_lane.gds && cp $(LANE_RESULTS)/6_final.v $(LANE_FINAL)/igr_lane.v \
  && cp $(LANE_RESULTS)/6_final.spef $(LANE_FINAL)/igr_lane.spef))

# slack, clocks and limits of the routed partition in both modes, from its extracted parasitics
lane_report = $(LANE_SCRIPT_ENV) MODE=$(1) \
  $(call layout_script,$(LANE_FLOW)/final_report.tcl,$(LANE_WORK)/reports/final_$(1).log)

$(eval $(call lane_stage,final_report,$(LANE_STAMPS)/final.done,$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef, \
  $(LANE_FLOW)/final_report.tcl $(LANE_REPORT) constraints/igr_lane.func.sdc constraints/igr_lane.shift.sdc tools/tools.mk, \
  $(call lane_report,func) && $(call lane_report,shift)))

route-igr_lane: $(LANE_STAMPS)/eco.done
final-igr_lane: $(LANE_STAMPS)/final_report.done $(LANE_STAMPS)/abstract.done

# picture of the routed partition for the documents, drawn by OpenROAD's viewer
picture-igr_lane: $(LANE_STAMPS)/final.done
	mkdir -p $(LANE_WORK)/picture
	QT_QPA_PLATFORM=offscreen LEFS="$(strip $(ASAP7_LEFS))" DEF=$(LANE_FINAL)/igr_lane.def OUT=doc/igr_lane_routed.png \
	  openroad -exit $(LANE_FLOW)/picture.tcl > $(LANE_WORK)/picture/picture.log 2>&1 || { tail -20 $(LANE_WORK)/picture/picture.log; exit 1; }

# picture of the placed partition, from a DEF of its placement
picture-igr_lane-placed: $(LANE_STAMPS)/detail_place.done
	mkdir -p $(LANE_WORK)/picture
	$(LANE_SCRIPT_ENV) CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_OUT=$(LANE_WORK)/picture/placed \
	  $(call layout_script,flow/checks/write_placed.tcl,$(LANE_WORK)/picture/write_placed.log)
	QT_QPA_PLATFORM=offscreen LEFS="$(strip $(ASAP7_LEFS))" DEF=$(LANE_WORK)/picture/placed/igr_lane.def OUT=doc/igr_lane_placed.png \
	  openroad -exit $(LANE_FLOW)/picture.tcl > $(LANE_WORK)/picture/placed_picture.log 2>&1 || { tail -20 $(LANE_WORK)/picture/placed_picture.log; exit 1; }

# views for the top, from the routed partition, each corner's in a session of its own
LANE_ABSTRACT = $(LANE_WORK)/abstract
lane_view = mkdir -p $(LANE_ABSTRACT) && $(LANE_SCRIPT_ENV) OUT=$(LANE_ABSTRACT) CORNER_NAME=$(1) LIBS="$(strip $(2))" \
  VIEW_TIMING_TCL=$(CURDIR)/tools/view_timing.tcl \
  $(call layout_script,$(LANE_FLOW)/abstract.tcl,$(LANE_ABSTRACT)/abstract_$(1).log)

$(eval $(call lane_stage,abstract,$(LANE_STAMPS)/final.done,$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef, \
  $(LANE_FLOW)/abstract.tcl $(LANE_FLOW)/parasitics.tcl constraints/igr_lane.func.sdc tools/tools.mk tools/view_timing.tcl, \
  $(call lane_view,slow,$(ASAP7_SLOW_LIBS)) && $(call lane_view,typical,$(ASAP7_TYPICAL_LIBS)) \
  && $(call lane_view,fast,$(ASAP7_FAST_LIBS))))

abstract-igr_lane: $(LANE_STAMPS)/abstract.done

check-igr_lane: $(LANE_STAMPS)/final_report.done
	$(PYTHON) scripts/check_floorplan.py --def $(LANE_REPORTS)/6_final_cells.def \
	  --settings $(LANE_FLOW)/floorplan.toml --config $(LANE_CONFIG) $(addprefix --lef ,$(ASAP7_LEFS))

-include ci.mk
-include signoff.mk
-include handoff.mk
