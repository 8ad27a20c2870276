IGR_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IGR_TOP_ROOT := $(abspath $(IGR_TOP_FLOW)/../..)
IGR_TOP_BUILD ?= $(IGR_TOP_ROOT)/build/impost_igr
IGR_TOP_PICTURE ?= $(IGR_TOP_ROOT)/doc/impost_igr_placed.png
IGR_TOP_STAMPS := $(IGR_TOP_BUILD)/stamps
IGR_TOP_WORK := $(IGR_TOP_BUILD)/orfs
IGR_TOP_RESULTS := $(IGR_TOP_WORK)/results/asap7/impost_igr/base

# as the top-level Makefile names them, relative to the project root, so that its rules make them
IGR_TOP_SYNTH ?= build/synth/impost_igr
IGR_TOP_NETLIST ?= $(IGR_TOP_SYNTH)/impost_igr.v
IGR_TOP_LANE_DONE ?= build/igr_lane/stamps/abstract.done
IGR_TOP_SDC ?= $(IGR_TOP_FLOW)/impost_igr.flow.sdc
IGR_TOP_LANE_VIEWS ?= $(IGR_TOP_ROOT)/build/igr_lane/abstract
IGR_TOP_LANE_GDS ?= $(IGR_TOP_ROOT)/build/igr_lane/final/igr_lane.gds
IGR_TOP_ASAP7 = $(FLOW_HOME)/platforms/asap7

# least height of the datapath band in um; the outline sets the band, and a smaller one fails the floorplan
IGR_TOP_BAND ?= 30
# another outline, WIDTH HEIGHT in um, in place of the floorplan's own (as for the attempts at about 4:1)
IGR_TOP_OUTLINE ?=

# the memories' views for the top's synthesis; the partition stays a black box there
TOP_MACRO_LIBS ?= $(IGR_TOP_ASAP7)/lib/NLDM/fakeram7_64x256.lib $(IGR_TOP_ASAP7)/lib/NLDM/fakeregfile_32x46.lib
TOP_MACRO_LEFS ?= $(IGR_TOP_ASAP7)/lef/fakeram7_64x256.lef $(IGR_TOP_ASAP7)/lef/fakeregfile_32x46.lef

# the placed partition's abstract, made by the partition's flow
IGR_TOP_LANE_LEF = $(IGR_TOP_LANE_VIEWS)/igr_lane.lef
IGR_TOP_LANE_LIB = $(IGR_TOP_LANE_VIEWS)/igr_lane_slow.lib

IGR_TOP_FLOW_ARGS = WORK_HOME=$(IGR_TOP_WORK) IMPOST_IGR_BUILD=$(IGR_TOP_BUILD) \
  SYNTH_NETLIST_FILES=$(abspath $(IGR_TOP_NETLIST)) SDC_FILE=$(abspath $(IGR_TOP_SDC)) \
  LANE_VIEWS=$(IGR_TOP_LANE_VIEWS) LANE_LEF=$(IGR_TOP_LANE_LEF) LANE_LIB=$(IGR_TOP_LANE_LIB) LANE_GDS=$(IGR_TOP_LANE_GDS)

IGR_TOP_SCRIPT_ENV = IGR_TOP_RESULTS=$(IGR_TOP_RESULTS) IGR_TOP_BUILD=$(IGR_TOP_BUILD) \
  FASTROUTE_TCL=$(IGR_TOP_FLOW)/fastroute.tcl PLATFORM_DIR=$(IGR_TOP_ASAP7)

# a stamp holds the sums of its inputs and its settings, and is rewritten only when they change
define igr_top_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(strip $(2))' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: impost_igr_synth impost_igr_floorplan impost_igr_place impost_igr_cut impost_igr_cut_triage impost_igr_ir impost_igr_picture \
  impost_igr_cts impost_igr_grt impost_igr_route impost_igr_eco impost_igr_final impost_igr_routed_picture impost_igr
FORCE:

$(IGR_TOP_STAMPS)/floorplan_inputs: $(IGR_TOP_NETLIST) $(IGR_TOP_LANE_DONE) FORCE
	$(call igr_top_stamp,$(IGR_TOP_FLOW)/floorplan.py $(IGR_TOP_LANE_LEF) $(IGR_TOP_SYNTH)/cells.txt \
	  $(IGR_TOP_ASAP7)/lef/fakeram7_64x256.lef $(IGR_TOP_ASAP7)/lef/fakeregfile_32x46.lef,band $(IGR_TOP_BAND) outline $(IGR_TOP_OUTLINE))

$(IGR_TOP_STAMPS)/floorplan_setup: $(IGR_TOP_NETLIST) $(IGR_TOP_LANE_DONE) FORCE
	$(call igr_top_stamp,$(IGR_TOP_NETLIST) $(IGR_TOP_SDC) $(IGR_TOP_ROOT)/constraints/impost_igr.func.sdc \
	  $(IGR_TOP_LANE_LEF) $(IGR_TOP_LANE_LIB) $(IGR_TOP_LANE_VIEWS)/igr_lane_fast.lib $(IGR_TOP_ROOT)/flow/scan_swap.tcl \
	  $(addprefix $(IGR_TOP_FLOW)/,config.mk pins.tcl straps.tcl macros.tcl pdn.tcl post_pdn.tcl row_straps.tcl fastroute.tcl parasitics.tcl post_floorplan.tcl))

$(IGR_TOP_STAMPS)/place_setup: FORCE
	$(call igr_top_stamp,$(IGR_TOP_ROOT)/flow/scan_stitch.tcl $(addprefix $(IGR_TOP_FLOW)/,config.mk place.tcl place_end.tcl))

$(IGR_TOP_STAMPS)/report_setup: FORCE
	$(call igr_top_stamp,$(addprefix $(IGR_TOP_FLOW)/,report_place.tcl band_cut.tcl band_cut.py ir.tcl picture.tcl))

$(IGR_TOP_BUILD)/floorplan/floorplan.tcl: $(IGR_TOP_STAMPS)/floorplan_inputs
	python3 $(IGR_TOP_FLOW)/floorplan.py --band $(IGR_TOP_BAND) $(if $(IGR_TOP_OUTLINE),--outline $(IGR_TOP_OUTLINE)) --lane-lef $(IGR_TOP_LANE_LEF) --cell-usage $(IGR_TOP_SYNTH)/cells.txt \
	  --ram-lef $(IGR_TOP_ASAP7)/lef/fakeram7_64x256.lef \
	  --regfile-lef $(IGR_TOP_ASAP7)/lef/fakeregfile_32x46.lef --out $(@D)

# the netlist enters the flow as the synthesis result, so the flow runs no synthesis of its own
$(IGR_TOP_BUILD)/floorplan.done: $(IGR_TOP_BUILD)/floorplan/floorplan.tcl $(IGR_TOP_STAMPS)/floorplan_setup
	mkdir -p $(IGR_TOP_RESULTS)
	cp $(IGR_TOP_NETLIST) $(IGR_TOP_RESULTS)/1_2_yosys.v
	cp $(IGR_TOP_SDC) $(IGR_TOP_RESULTS)/1_2_yosys.sdc
	$(call flow_step,$(IGR_TOP_FLOW)/config.mk,$(IGR_TOP_FLOW_ARGS) do-1_synth do-floorplan)
	touch $@

$(IGR_TOP_BUILD)/place.done: $(IGR_TOP_BUILD)/floorplan.done $(IGR_TOP_STAMPS)/place_setup
	$(call flow_step,$(IGR_TOP_FLOW)/config.mk,$(IGR_TOP_FLOW_ARGS) do-place)
	$(call flow_step,$(IGR_TOP_FLOW)/config.mk,$(IGR_TOP_FLOW_ARGS) 3_place.odb.def)
	touch $@

# slack by clock, and the band's cut at global route
$(IGR_TOP_BUILD)/reports/place.done: $(IGR_TOP_BUILD)/place.done $(IGR_TOP_STAMPS)/report_setup
	mkdir -p $(@D)
	$(IGR_TOP_SCRIPT_ENV) IGR_TOP_REPORTS=$(@D) LIBS="$(strip $(ASAP7_SLOW_LIBS) $(TOP_MACRO_LIBS) $(IGR_TOP_LANE_LIB))" \
	  $(call layout_script,$(IGR_TOP_FLOW)/report_place.tcl,$(@D)/place.log)
	$(IGR_TOP_SCRIPT_ENV) IGR_TOP_REPORTS=$(@D) $(call layout_script,$(IGR_TOP_FLOW)/band_cut.tcl,$(@D)/band_cut.log)
	python3 $(IGR_TOP_FLOW)/band_cut.py --guides $(@D)/route.guide --floorplan $(IGR_TOP_BUILD)/floorplan/floorplan.json \
	  --out $(@D)/band_cut.json
	touch $@

# nets across the band's two reported cuts, grouped by the units they join
$(IGR_TOP_BUILD)/reports/cut_triage.json: $(IGR_TOP_BUILD)/reports/place.done $(IGR_TOP_FLOW)/cut_triage.py
	python3 $(IGR_TOP_FLOW)/cut_triage.py --guides $(@D)/route.guide --floorplan $(IGR_TOP_BUILD)/floorplan/floorplan.json \
	  --band-cut $(@D)/band_cut.json --def $(IGR_TOP_RESULTS)/3_place.odb.def \
	  $(addprefix --lef ,$(ASAP7_LEFS) $(TOP_MACRO_LEFS) $(IGR_TOP_LANE_LEF)) --full-height --out $@ > $(@D)/cut_triage.log

# static drop on the placed grid; a partition counts at its own sign-off run's power (6.23 mW, run 10)
IGR_TOP_LANE_POWER_W ?= 0.0062

$(IGR_TOP_BUILD)/reports/ir.done: $(IGR_TOP_BUILD)/place.done $(IGR_TOP_STAMPS)/report_setup
	mkdir -p $(@D)
	$(IGR_TOP_SCRIPT_ENV) IGR_TOP_REPORTS=$(@D) IGR_TOP_LANE_POWER_W=$(IGR_TOP_LANE_POWER_W) \
	  LIBS="$(strip $(ASAP7_SLOW_LIBS) $(TOP_MACRO_LIBS) $(IGR_TOP_LANE_LIB))" \
	  $(call layout_script,$(IGR_TOP_FLOW)/ir.tcl,$(@D)/ir.log)
	touch $@

$(IGR_TOP_PICTURE): $(IGR_TOP_BUILD)/place.done $(IGR_TOP_STAMPS)/report_setup
	QT_QPA_PLATFORM=offscreen IGR_TOP_DEF=$(IGR_TOP_RESULTS)/3_place.odb.def IGR_TOP_PICTURE=$@ \
	  IGR_TOP_LEFS="$(strip $(ASAP7_LEFS) $(TOP_MACRO_LEFS) $(IGR_TOP_LANE_LEF))" \
	  openroad -exit $(IGR_TOP_FLOW)/picture.tcl > $(IGR_TOP_BUILD)/picture.log 2>&1

impost_igr_synth: $(IGR_TOP_NETLIST)
impost_igr_floorplan: $(IGR_TOP_BUILD)/floorplan.done
impost_igr_place: $(IGR_TOP_BUILD)/place.done
impost_igr_cut: $(IGR_TOP_BUILD)/reports/place.done
impost_igr_cut_triage: $(IGR_TOP_BUILD)/reports/cut_triage.json
impost_igr_ir: $(IGR_TOP_BUILD)/reports/ir.done
impost_igr_picture: $(IGR_TOP_PICTURE)
IGR_TOP_ROUTED_PICTURE ?= $(IGR_TOP_ROOT)/doc/impost_igr_routed.png

$(IGR_TOP_ROUTED_PICTURE): $(IGR_TOP_BUILD)/final.done $(IGR_TOP_STAMPS)/report_setup
	QT_QPA_PLATFORM=offscreen IGR_TOP_DEF=$(IGR_TOP_FINAL)/impost_igr.def IGR_TOP_PICTURE=$@ \
	  IGR_TOP_LEFS="$(strip $(ASAP7_LEFS) $(TOP_MACRO_LEFS) $(IGR_TOP_LANE_LEF))" \
	  openroad -exit $(IGR_TOP_FLOW)/picture.tcl > $(IGR_TOP_BUILD)/routed_picture.log 2>&1

impost_igr_cts: $(IGR_TOP_BUILD)/cts.done
impost_igr_grt: $(IGR_TOP_BUILD)/grt.done
impost_igr_route: $(IGR_TOP_BUILD)/route.done
impost_igr_eco: $(IGR_TOP_BUILD)/eco.done
impost_igr_final: $(IGR_TOP_BUILD)/final.done
impost_igr_routed_picture: $(IGR_TOP_ROUTED_PICTURE)
impost_igr: impost_igr_cut impost_igr_ir impost_igr_picture impost_igr_final impost_igr_routed_picture

# clock tree, routing and finishing, each from the last stage's database
$(IGR_TOP_STAMPS)/cts_setup: FORCE
	$(call igr_top_stamp,$(IGR_TOP_SDC) $(IGR_TOP_FLOW)/shift_merge.sdc $(IGR_TOP_ROOT)/constraints/impost_igr.func.sdc \
	  $(IGR_TOP_ROOT)/tools/repair_options.tcl \
	  $(addprefix $(IGR_TOP_FLOW)/,config.mk post_place.mk parasitics.tcl pre_cts.tcl post_cts.tcl scan_order.tcl stage_report.tcl))

$(IGR_TOP_STAMPS)/grt_setup: FORCE
	$(call igr_top_stamp,$(IGR_TOP_ROOT)/tools/repair_options.tcl \
	  $(addprefix $(IGR_TOP_FLOW)/,config.mk post_place.mk fastroute.tcl post_global_route.tcl stage_report.tcl shift_merge.sdc))

$(IGR_TOP_STAMPS)/route_setup: FORCE
	$(call igr_top_stamp,$(IGR_TOP_FLOW)/config.mk $(IGR_TOP_FLOW)/post_place.mk)

# after the partition's views, since the stamp reads the partition's GDS (a parallel make would reach it first)
$(IGR_TOP_STAMPS)/final_setup: $(IGR_TOP_LANE_DONE) FORCE
	$(call igr_top_stamp,$(IGR_TOP_FLOW)/config.mk $(IGR_TOP_FLOW)/post_place.mk $(IGR_TOP_FLOW)/final_def.tcl $(IGR_TOP_LANE_GDS) \
	  $(IGR_TOP_ROOT)/scripts/rcx_extract.tcl)

$(IGR_TOP_BUILD)/cts.done: $(IGR_TOP_BUILD)/place.done $(IGR_TOP_STAMPS)/cts_setup
	$(call flow_step,$(IGR_TOP_FLOW)/config.mk,$(IGR_TOP_FLOW_ARGS) do-4_1_cts do-4_cts)
	touch $@

$(IGR_TOP_BUILD)/grt.done: $(IGR_TOP_BUILD)/cts.done $(IGR_TOP_STAMPS)/grt_setup
	$(call flow_step,$(IGR_TOP_FLOW)/config.mk,$(IGR_TOP_FLOW_ARGS) do-5_1_grt)
	touch $@

$(IGR_TOP_BUILD)/route.done: $(IGR_TOP_BUILD)/grt.done $(IGR_TOP_STAMPS)/route_setup
	$(call flow_step,$(IGR_TOP_FLOW)/config.mk,$(IGR_TOP_FLOW_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# repair on the extracted, routed database with incremental routing, in two rounds, the second on the
# first one's extraction. Each database is written as DEF and extracted by OpenROAD's extractor in a
# session of its own (scripts/rcx_extract.tcl), which also gives the final SPEF: the layout tool's own
# extraction read hold at a memory input 8 ps better (extraction record 1).
IGR_TOP_ECO = $(IGR_TOP_BUILD)/eco
IGR_TOP_ECO_ENV = $(IGR_TOP_SCRIPT_ENV) IMPOST_IGR_ROOT=$(IGR_TOP_ROOT) IMPOST_IGR_FLOW=$(IGR_TOP_FLOW) \
  REPAIR_OPTIONS_TCL=$(IGR_TOP_ROOT)/tools/repair_options.tcl \
  IMPOST_IGR_FLOW_SDC=$(abspath $(IGR_TOP_SDC)) ECO=$(IGR_TOP_ECO) \
  DONT_USE="$(FLOW_DONT_USE)" LEFS="$(strip $(ASAP7_LEFS) $(TOP_MACRO_LEFS) $(IGR_TOP_LANE_LEF))" \
  SLOW_LIBS="$(strip $(ASAP7_SLOW_LIBS) $(TOP_MACRO_LIBS) $(IGR_TOP_LANE_LIB))" \
  FAST_LIBS="$(strip $(ASAP7_FAST_LIBS) $(TOP_MACRO_LIBS) $(IGR_TOP_LANE_VIEWS)/igr_lane_fast.lib)"

# OpenROAD's extraction of a DEF: $(call igr_top_rcx,DEF,SPEF,LOG)
igr_top_rcx = LEFS="$(strip $(ASAP7_LEFS) $(TOP_MACRO_LEFS) $(IGR_TOP_LANE_LEF))" \
  UNITS_LIB=$(IGR_TOP_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
  SETRC=$(IGR_TOP_ASAP7)/setRC.tcl RCX_RULES=$(IGR_TOP_ASAP7)/rcx_patterns.rules DEF=$(1) SPEF=$(2) \
  openroad -no_splash -no_init -exit $(IGR_TOP_ROOT)/scripts/rcx_extract.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
# a database of the ECO step as DEF, then its parasitics: $(call igr_top_eco_extract,NAME)
igr_top_eco_extract = $(IGR_TOP_ECO_ENV) IN=$(1) $(call layout_script,$(IGR_TOP_FLOW)/eco_def.tcl,$(IGR_TOP_ECO)/def_$(1).log) \
  && $(call igr_top_rcx,$(IGR_TOP_ECO)/$(1).def,$(IGR_TOP_ECO)/$(1).spef,$(IGR_TOP_ECO)/extract_$(1).log)

$(IGR_TOP_STAMPS)/eco_setup: FORCE
	$(call igr_top_stamp,$(IGR_TOP_SDC) $(IGR_TOP_FLOW)/shift_merge.sdc $(IGR_TOP_ROOT)/constraints/impost_igr.func.sdc \
	  $(IGR_TOP_ROOT)/tools/repair_options.tcl $(IGR_TOP_ROOT)/scripts/rcx_extract.tcl \
	  $(addprefix $(IGR_TOP_FLOW)/,eco.tcl eco_session.tcl eco_def.tcl eco_report.tcl stage_report.tcl parasitics.tcl \
	  fastroute.tcl gate_enables.tcl))

$(IGR_TOP_BUILD)/eco.done: $(IGR_TOP_BUILD)/route.done $(IGR_TOP_STAMPS)/eco_setup
	mkdir -p $(IGR_TOP_ECO)
	$(call igr_top_eco_extract,5_route)
	$(IGR_TOP_ECO_ENV) IN=5_route OUT=5_4_eco $(call layout_script,$(IGR_TOP_FLOW)/eco.tcl,$(IGR_TOP_ECO)/eco_5_route.log)
	$(call igr_top_eco_extract,5_4_eco)
	$(IGR_TOP_ECO_ENV) IN=5_4_eco OUT=6_1_fill $(call layout_script,$(IGR_TOP_FLOW)/eco.tcl,$(IGR_TOP_ECO)/eco_5_4_eco.log)
	$(call igr_top_eco_extract,6_1_fill)
	$(IGR_TOP_ECO_ENV) IN=6_1_fill $(call layout_script,$(IGR_TOP_FLOW)/eco_report.tcl,$(IGR_TOP_ECO)/report_6_1_fill.log)
	touch $@

# Hold repair by endpoint group, at the tree step and at global route: the checks under the repair margin
# on the database that repair starts from, then the hold buffers of the finished step traced to their
# endpoints. Global route is reproduced on the tree step's database in a scratch session, which must
# insert as many hold buffers as the flow's log gives. The scratch sessions read the libraries in the
# stock flow's order, so that their repairs choose cells as the flow does.
IGR_TOP_HOLD = $(IGR_TOP_BUILD)/reports/hold
igr_top_margin = $(shell sed -n 's/^export $(1)_SLACK_MARGIN *= *//p' $(IGR_TOP_FLOW)/config.mk)
igr_top_flow_libs = $(foreach vt,R L SL,$(addprefix $(IGR_TOP_ASAP7)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(if $(filter FF,$(1)),SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib, \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)))
igr_top_hold = $(IGR_TOP_ECO_ENV) HOLD_REPORTS=$(IGR_TOP_HOLD) HOLD_STAGE=$(1) HOLD_PHASE=$(2) \
  HOLD_MARGIN=$(call igr_top_margin,HOLD) SETUP_MARGIN=$(call igr_top_margin,SETUP) \
  SLOW_LIBS="$(strip $(call igr_top_flow_libs,SS) $(TOP_MACRO_LIBS) $(IGR_TOP_LANE_LIB))" \
  FAST_LIBS="$(strip $(call igr_top_flow_libs,FF) $(TOP_MACRO_LIBS) $(IGR_TOP_LANE_VIEWS)/igr_lane_fast.lib)" \
  HOLD_DB=$(IGR_TOP_RESULTS)/$(3).odb HOLD_SDC=$(IGR_TOP_RESULTS)/$(3).sdc \
  HOLD_FLOW_LOG=$(IGR_TOP_WORK)/logs/asap7/impost_igr/base/5_1_grt.log \
  $(call layout_script,$(IGR_TOP_FLOW)/hold_report.tcl,$(IGR_TOP_HOLD)/$(1)_$(2).log)

$(IGR_TOP_HOLD)/cts_summary.txt: $(IGR_TOP_BUILD)/cts.done $(IGR_TOP_FLOW)/hold_report.tcl $(IGR_TOP_FLOW)/hold_common.tcl \
  $(IGR_TOP_RESULTS)/4_1_pre_repair.odb $(IGR_TOP_RESULTS)/4_1_cts.odb
	mkdir -p $(@D)
	$(call igr_top_hold,cts,violations,4_1_pre_repair)
	$(call igr_top_hold,cts,buffers,4_1_cts)
	$(call igr_top_hold,cts,order,4_1_pre_repair)

$(IGR_TOP_HOLD)/grt_summary.txt: $(IGR_TOP_BUILD)/grt.done $(IGR_TOP_FLOW)/hold_report.tcl $(IGR_TOP_FLOW)/hold_common.tcl \
  $(IGR_TOP_RESULTS)/4_cts.odb $(IGR_TOP_RESULTS)/4_cts.sdc $(IGR_TOP_RESULTS)/5_1_grt.odb
	mkdir -p $(@D)
	$(call igr_top_hold,grt,violations,4_cts)
	$(call igr_top_hold,grt,shift,4_cts)
	$(call igr_top_hold,grt,buffers,5_1_grt)
	$(call igr_top_hold,grt,order,4_cts)

.PHONY: impost_igr_hold_report impost_igr_grt_hold_report
impost_igr_hold_report: $(IGR_TOP_HOLD)/cts_summary.txt
impost_igr_grt_hold_report: $(IGR_TOP_HOLD)/grt_summary.txt

# the worst routed hold checks timed again on the placement and global-route estimates, split by term
IGR_TOP_TRACE = $(IGR_TOP_BUILD)/hold_trace
igr_top_trace = $(IGR_TOP_ECO_ENV) TRACE_DIR=$(IGR_TOP_TRACE) TRACE_PICK=route TRACE_STAGE=$(1) TRACE_COUNT=300 \
  TRACE_CLOCKS="core_clk hclk scan_clk" TRACE_SPEF=$(if $(filter route,$(1)),,$(IGR_TOP_TRACE)/$(1)_estimate.spef) \
  $(call layout_script,$(IGR_TOP_FLOW)/hold_trace.tcl,$(IGR_TOP_TRACE)/$(1).log)

$(IGR_TOP_TRACE)/table.txt: $(IGR_TOP_BUILD)/eco.done $(IGR_TOP_FLOW)/hold_trace.tcl $(IGR_TOP_FLOW)/hold_common.tcl $(IGR_TOP_FLOW)/hold_trace.py
	mkdir -p $(@D)
	$(call igr_top_trace,route)
	$(call igr_top_trace,grt)
	$(call igr_top_trace,place)
	python3 $(IGR_TOP_FLOW)/hold_trace.py table --dir $(@D) > $@.new
	mv $@.new $@

.PHONY: impost_igr_hold_trace
impost_igr_hold_trace: $(IGR_TOP_TRACE)/table.txt

IGR_TOP_FINAL = $(IGR_TOP_BUILD)/final

$(IGR_TOP_BUILD)/final.done: $(IGR_TOP_BUILD)/eco.done $(IGR_TOP_STAMPS)/final_setup
	$(call flow_step,$(IGR_TOP_FLOW)/config.mk,$(IGR_TOP_FLOW_ARGS) do-6_final.sdc do-6_report do-gds)
	mkdir -p $(IGR_TOP_FINAL)
	IGR_TOP_RESULTS=$(IGR_TOP_RESULTS) IGR_TOP_FINAL=$(IGR_TOP_FINAL) \
	  $(call layout_script,$(IGR_TOP_FLOW)/final_def.tcl,$(IGR_TOP_FINAL)/final_def.log)
	cp $(IGR_TOP_RESULTS)/6_final.gds $(IGR_TOP_FINAL)/impost_igr.gds
	cp $(IGR_TOP_RESULTS)/6_final.v $(IGR_TOP_FINAL)/impost_igr.v
	$(call igr_top_rcx,$(IGR_TOP_FINAL)/impost_igr.def,$(IGR_TOP_FINAL)/impost_igr.spef,$(IGR_TOP_FINAL)/extract.log)
	touch $@
