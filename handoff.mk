# hand-off views of both levels

.PHONY: handoff handoff-views handoff-compare handoff-levels gray-bus-report

HANDOFF = build/handoff
HANDOFF_LANE = $(HANDOFF)/igr_lane
HANDOFF_TOP = $(HANDOFF)/impost_igr
HANDOFF_WORK = $(HANDOFF)/work
# a name for the manifest and the reports' headers, such as the routing run of the layout
HANDOFF_RUN ?= unnamed

# the project's paths relative to the checkout, so that a stamp reads the same in every clone
handoff_relative = $(patsubst $(CURDIR)/%,%,$(1))
HANDOFF_TOP_RESULTS = $(call handoff_relative,$(IGR_TOP_RESULTS))
HANDOFF_TOP_DONE = $(IGR_TOP_BUILD)/final.done
HANDOFF_LANE_VIEWS = $(call handoff_relative,$(IGR_TOP_LANE_VIEWS))

# Each level's hand-off view takes its functional clocks' arcs from the view written with the functional
# case analysis and the arcs of scan_clk from the view written with the test pins free.
HANDOFF_VIEWS = $(HANDOFF_WORK)/views
handoff_merge = $(PYTHON) scripts/merge_views.py --func $(1)_func_$(3).lib --free $(1)_$(3).lib \
  --library-name $(2)_$(3) --out $(HANDOFF_VIEWS)/$(2)_$(3).lib > $(HANDOFF_VIEWS)/merge_$(2)_$(3).log \
  || { cat $(HANDOFF_VIEWS)/merge_$(2)_$(3).log; exit 1; }

$(HANDOFF_WORK)/igr_lane.done: $(LANE_STAMPS)/abstract.done scripts/merge_views.py
	mkdir -p $(HANDOFF_VIEWS)
	$(foreach corner,slow typical fast,$(call handoff_merge,$(LANE_ABSTRACT)/igr_lane,igr_lane,$(corner)) &&) true
	touch $@

# top views, a session per corner, on the partition's hand-off views
HANDOFF_TOP_VIEWS = $(HANDOFF_WORK)/impost_igr
HANDOFF_TOP_LEFS = $(ASAP7_LEFS) $(TOP_MACRO_LEFS) $(IGR_TOP_LANE_LEF)
# the top's parasitics are the final SPEF, OpenROAD's extraction of the final DEF
HANDOFF_TOP_SPEF = $(call handoff_relative,$(IGR_TOP_FINAL))/impost_igr.spef
handoff_top_view = mkdir -p $(HANDOFF_TOP_VIEWS) && IGR_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) TOP_SPEF=$(HANDOFF_TOP_SPEF) \
  IMPOST_IGR_ROOT=$(CURDIR) \
  VIEW_TIMING_TCL=$(CURDIR)/tools/view_timing.tcl OUT=$(HANDOFF_TOP_VIEWS) CORNER_NAME=$(1) \
  LEFS="$(strip $(HANDOFF_TOP_LEFS))" \
  LIBS="$(strip $(2) $(TOP_MACRO_LIBS) $(HANDOFF_VIEWS)/igr_lane_$(1).lib)" \
  $(call layout_script,flow/impost_igr/abstract.tcl,$(HANDOFF_TOP_VIEWS)/abstract_$(1).log)

$(HANDOFF_WORK)/impost_igr.sha: $(HANDOFF_TOP_DONE) $(HANDOFF_WORK)/igr_lane.done FORCE
	$(call stamp,$(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_SPEF) flow/impost_igr/abstract.tcl \
	  constraints/impost_igr.func.sdc tools/tools.mk tools/view_timing.tcl scripts/merge_views.py \
	  $(foreach corner,slow typical fast,$(HANDOFF_VIEWS)/igr_lane_$(corner).lib))

$(HANDOFF_WORK)/impost_igr.done: $(HANDOFF_WORK)/impost_igr.sha
	$(call handoff_top_view,slow,$(ASAP7_SLOW_LIBS))
	$(call handoff_top_view,typical,$(ASAP7_TYPICAL_LIBS))
	$(call handoff_top_view,fast,$(ASAP7_FAST_LIBS))
	$(foreach corner,slow typical fast,$(call handoff_merge,$(HANDOFF_TOP_VIEWS)/impost_igr,impost_igr,$(corner)) &&) true
	touch $@

# every file of the hand-off under its level's name
# The kit's extraction rules hold a single model, so both corners' SPEF are the one extraction.
handoff_copy = mkdir -p $(2) && cp $(1) $(2)/$(3)

HANDOFF_LANE_FILES = $(addprefix $(HANDOFF_LANE)/igr_lane,.odb .def .gds .lef .v _slow.lib _typical.lib _fast.lib \
  _slow.spef _fast.spef .func.sdc .shift.sdc)
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/impost_igr,.odb .def .gds .lef .v _slow.lib _typical.lib _fast.lib \
  _slow.spef _fast.spef .func.sdc .shift.sdc)

$(HANDOFF_WORK)/copy.done: $(HANDOFF_WORK)/impost_igr.done $(LANE_STAMPS)/final.done $(LANE_STAMPS)/abstract.done \
    constraints/igr_lane.func.sdc constraints/igr_lane.shift.sdc constraints/impost_igr.func.sdc constraints/impost_igr.shift.sdc
	rm -rf $(HANDOFF_LANE) $(HANDOFF_TOP)
	$(call handoff_copy,$(LANE_RESULTS)/6_final.odb,$(HANDOFF_LANE),igr_lane.odb)
	$(call handoff_copy,$(LANE_FINAL)/igr_lane.def,$(HANDOFF_LANE),igr_lane.def)
	$(call handoff_copy,$(LANE_FINAL)/igr_lane.gds,$(HANDOFF_LANE),igr_lane.gds)
	$(call handoff_copy,$(LANE_FINAL)/igr_lane.v,$(HANDOFF_LANE),igr_lane.v)
	$(call handoff_copy,$(LANE_ABSTRACT)/igr_lane.lef,$(HANDOFF_LANE),igr_lane.lef)
	$(foreach corner,slow typical fast,$(call handoff_copy,$(HANDOFF_VIEWS)/igr_lane_$(corner).lib,$(HANDOFF_LANE),igr_lane_$(corner).lib) &&) true
	$(foreach corner,slow fast,$(call handoff_copy,$(LANE_FINAL)/igr_lane.spef,$(HANDOFF_LANE),igr_lane_$(corner).spef) &&) true
	$(foreach mode,func shift,$(call handoff_copy,constraints/igr_lane.$(mode).sdc,$(HANDOFF_LANE),igr_lane.$(mode).sdc) &&) true
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP),impost_igr.odb)
	$(call handoff_copy,$(IGR_TOP_FINAL)/impost_igr.def,$(HANDOFF_TOP),impost_igr.def)
	$(call handoff_copy,$(IGR_TOP_FINAL)/impost_igr.gds,$(HANDOFF_TOP),impost_igr.gds)
	$(call handoff_copy,$(IGR_TOP_FINAL)/impost_igr.v,$(HANDOFF_TOP),impost_igr.v)
	$(call handoff_copy,$(HANDOFF_TOP_VIEWS)/impost_igr.lef,$(HANDOFF_TOP),impost_igr.lef)
	$(foreach corner,slow typical fast,$(call handoff_copy,$(HANDOFF_VIEWS)/impost_igr_$(corner).lib,$(HANDOFF_TOP),impost_igr_$(corner).lib) &&) true
	$(foreach corner,slow fast,$(call handoff_copy,$(IGR_TOP_FINAL)/impost_igr.spef,$(HANDOFF_TOP),impost_igr_$(corner).spef) &&) true
	$(foreach mode,func shift,$(call handoff_copy,constraints/impost_igr.$(mode).sdc,$(HANDOFF_TOP),impost_igr.$(mode).sdc) &&) true
	touch $@

# views checked against the netlists and the reservation before the manifest is written
handoff_reach = NETLIST=$(2) MODULE=$(1) $(if $(3),LANE_LIB=$(3)) FLOW_HOME=$(FLOW_HOME) \
  sta -no_init -exit scripts/port_reach.tcl > $(HANDOFF_WORK)/reach_$(1).txt 2>&1 \
  || { tail -5 $(HANDOFF_WORK)/reach_$(1).txt; exit 1; }
handoff_check = $(PYTHON) scripts/check_views.py --level $(1) --dir $(HANDOFF)/$(1) \
  --unreached $(HANDOFF_WORK)/reach_$(1).txt $(2) > $(HANDOFF_WORK)/check_$(1).log \
  || { cat $(HANDOFF_WORK)/check_$(1).log; exit 1; }

$(HANDOFF_WORK)/check.done: $(HANDOFF_WORK)/copy.done scripts/check_views.py scripts/port_reach.tcl
	$(call handoff_reach,igr_lane,$(HANDOFF_LANE)/igr_lane.v)
	$(call handoff_reach,impost_igr,$(HANDOFF_TOP)/impost_igr.v,$(HANDOFF_LANE)/igr_lane_slow.lib)
	$(call handoff_check,igr_lane,--supply-layer M6)
	$(call handoff_check,impost_igr,--supply-layer M9 --stripes $(HANDOFF_TOP_VIEWS)/m7_stripes.txt --clock-limit core_clk=600)
	tail -q -n 1 $(HANDOFF_WORK)/check_igr_lane.log $(HANDOFF_WORK)/check_impost_igr.log
	touch $@

handoff-views: $(HANDOFF_WORK)/check.done

# Gray buses of the routed top with its partitions, both corners
HANDOFF_GRAY = $(HANDOFF)/gray_bus_report.rst

$(HANDOFF_GRAY): $(HANDOFF_TOP_DONE) $(LANE_STAMPS)/final.done scripts/gray_bus_report.py scripts/gray_bus.tcl \
    scripts/flat_timing.tcl scripts/sta_common.tcl
	mkdir -p $(HANDOFF_WORK)/gray_bus
	$(PYTHON) scripts/gray_bus_report.py --lane-netlist $(LANE_FINAL)/igr_lane.v --lane-spef $(LANE_FINAL)/igr_lane.spef \
	  --top-netlist $(IGR_TOP_FINAL)/impost_igr.v --top-spef $(IGR_TOP_FINAL)/impost_igr.spef \
	  --log-dir $(HANDOFF_WORK)/gray_bus --rst $@.new --build "$(HANDOFF_RUN)" \
	  --commit "$$(git describe --always --dirty) ($$(git rev-parse HEAD))" > $(HANDOFF_WORK)/gray_bus/report.txt \
	  || { tail -20 $(HANDOFF_WORK)/gray_bus/report.txt; rm -f $@.new; exit 1; }
	mv $@.new $@

gray-bus-report: $(HANDOFF_GRAY)

# the top's timing views against flat timing of the routed top with its partitions, port by port
HANDOFF_COMPARE = $(HANDOFF_WORK)/compare

$(HANDOFF_COMPARE)/report.txt: $(HANDOFF_WORK)/impost_igr.done $(LANE_STAMPS)/final.done scripts/model_compare.py \
    scripts/model_compare.tcl scripts/flat_timing.tcl scripts/sta_common.tcl
	mkdir -p $(@D)
	$(PYTHON) scripts/model_compare.py --lane-netlist $(LANE_FINAL)/igr_lane.v --lane-spef $(LANE_FINAL)/igr_lane.spef \
	  --top-netlist $(IGR_TOP_FINAL)/impost_igr.v --top-spef $(IGR_TOP_FINAL)/impost_igr.spef \
	  --model-lib '$(HANDOFF_VIEWS)/impost_igr_{corner}.lib' --log-dir $(@D) --rst $(@D)/table.rst > $@.new \
	  || { tail -5 $@.new; mv $@.new $@.failed; exit 1; }
	mv $@.new $@

handoff-compare: $(HANDOFF_COMPARE)/report.txt

# the same comparison by level: the partition's view against the partition, the top's netlist with the
# partitions' views against flat timing, and the top's view against that netlist
HANDOFF_LEVELS = $(HANDOFF_WORK)/levels
HANDOFF_LEVEL_INPUTS = --lane-netlist $(LANE_FINAL)/igr_lane.v --lane-spef $(LANE_FINAL)/igr_lane.spef \
  --top-netlist $(IGR_TOP_FINAL)/impost_igr.v --top-spef $(IGR_TOP_FINAL)/impost_igr.spef
handoff_level = mkdir -p $(HANDOFF_LEVELS)/$(1) && $(PYTHON) scripts/model_compare.py $(HANDOFF_LEVEL_INPUTS) $(2) \
  --log-dir $(HANDOFF_LEVELS)/$(1) --rst $(HANDOFF_LEVELS)/$(1)/table.rst > $(HANDOFF_LEVELS)/$(1)/report.txt \
  || status=1; tail -2 $(HANDOFF_LEVELS)/$(1)/report.txt

handoff-levels: $(HANDOFF_WORK)/impost_igr.done $(LANE_STAMPS)/final.done scripts/model_compare.py \
    scripts/model_compare.tcl scripts/flat_timing.tcl scripts/sta_common.tcl
	status=0; \
	$(call handoff_level,lane,--level lane --model-lib '$(HANDOFF_VIEWS)/igr_lane_{corner}.lib'); \
	$(call handoff_level,hier,--subject hier --lane-lib '$(HANDOFF_VIEWS)/igr_lane_{corner}.lib'); \
	$(call handoff_level,top,--reference hier --lane-lib '$(HANDOFF_VIEWS)/igr_lane_{corner}.lib' \
	  --model-lib '$(HANDOFF_VIEWS)/impost_igr_{corner}.lib'); \
	exit $$status

# the manifest names every file with its sum, the stamps of the stages that made it and the checkout
HANDOFF_TOP_STAMPS = $(addprefix $(call handoff_relative,$(IGR_TOP_STAMPS))/,floorplan_inputs floorplan_setup \
  place_setup cts_setup grt_setup route_setup eco_setup final_setup)
HANDOFF_STAMPS = $(addprefix igr_lane.layout=$(LANE_STAMPS)/,1_synth.sha floorplan.sha global_place.sha resize.sha \
  detail_place.sha cts.sha global_route.sha detail_route.sha eco.sha final.sha) \
  igr_lane.views=$(LANE_STAMPS)/abstract.sha $(addprefix impost_igr.layout=,$(HANDOFF_TOP_STAMPS)) \
  impost_igr.views=$(HANDOFF_WORK)/impost_igr.sha

handoff: $(HANDOFF_WORK)/check.done $(HANDOFF_GRAY)
	$(PYTHON) scripts/handoff_manifest.py --run "$(HANDOFF_RUN)" --out $(HANDOFF)/manifest.txt \
	  --stamps $(HANDOFF_STAMPS) --files $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_GRAY) > /dev/null \
	  || { cat $(HANDOFF)/manifest.txt; exit 1; }
	cat $(HANDOFF)/manifest.txt
