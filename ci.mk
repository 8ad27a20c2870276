# continuous integration: make ci, from a fresh clone

include tools/equiv.mk

CI = build/ci
CI_THREADS = 4

# levels whose function run also draws mutants, once their testbench passes; coverage from RTL freeze on
CI_MUTANTS ?= igr_lane impost_igr
ci_function_checks = lock,design,bench,coverage$(if $(filter $(1),$(CI_MUTANTS)),$(comma)mutants)

# independent groups run side by side; the steps of a group run in order, each a make call of its own,
# so that it sees the files of the steps before it
CI_GROUPS = "ci-model ci-function-igr_lane ci-place-igr_lane ci-equiv-igr_lane ci-early-igr_lane ci-floorplan-igr_lane \
  ci-floorplan-impost_igr-settings ci-floorplan-impost_igr" \
  "ci-function-impost_igr" "ci-depth2" "ci-early-impost_igr"

.PHONY: ci ci-model ci-depth2 ci-place-igr_lane ci-equiv-igr_lane ci-floorplan-igr_lane \
  ci-floorplan-impost_igr-settings ci-floorplan-impost_igr ci-floorplan-impost_igr-check

# Two groups build the top. Every make call of theirs that can reach its synthesis holds this lock, to
# avoid two synthesis runs writing one folder.
ci_top_make = mkdir -p $(CI) && flock $(CI)/impost_igr.lock $(MAKE) --no-print-directory

ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/times.txt $(CI)/group*.log
	@n=0; pids=""; for group in $(CI_GROUPS); do \
	  n=$$((n + 1)); \
	  ( for step in $$group; do \
	      start=$$(date +%s); \
	      echo "CI step $$step"; \
	      $(MAKE) --no-print-directory $$step || { echo "CI FAIL at $$step after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	      echo "$$step $$(( $$(date +%s) - start )) s" | tee -a $(CI)/times.txt; \
	    done ) > $(CI)/group$$n.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $(CI)/group*.log; do echo "== $$log"; cat $$log; done; \
	cat $(CI)/times.txt; \
	if [ $$status -ne 0 ]; then echo "CI FAIL"; exit 1; fi; \
	echo "CI PASS"

# reference model
ci-model:
	$(PYTHON) -m pytest -q model/test_model.py

# sign-off of the sources and testbenches, one folder a run since a run empties its folder
ci_signoff = mkdir -p $(CI)/signoff && signoff run signoff/$(1).toml $(2) -j $(CI_THREADS) --out $(CI)/signoff/$(1).$(3) \
  > $(CI)/signoff/$(1).$(3).log 2>&1; status=$$?; cat $(CI)/signoff/$(1).$(3).log; test $$status -eq 0

ci-function-%:
	$(call ci_signoff,$*,--only $(call ci_function_checks,$*),function)

# packets of 64 to 192 bytes at line rate with two descriptors a unit
ci-depth2:
	BUILD=$(CURDIR)/$(CI)/depth2 sh tests/depth2/run.sh

# partition through placement, then its placed design and netlist for the checks below
CI_LANE = $(CI)/igr_lane
CI_LANE_PLACED = $(CI_LANE)/placed

ci-place-igr_lane: place-igr_lane
	mkdir -p $(CI_LANE)
	$(LANE_SCRIPT_ENV) CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_OUT=$(CI_LANE_PLACED) \
	  $(call layout_script,flow/checks/write_placed.tcl,$(CI_LANE)/write_placed.log)
	@status=0; for mode in func shift; do \
	  ( $(LANE_SCRIPT_ENV) CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_SDC=constraints/igr_lane.$$mode.sdc \
	    CHECK_REPORTS=$(CI_LANE)/checks $(call layout_script,flow/checks/placed_checks.tcl,$(CI_LANE)/placed_checks_$$mode.log) ) \
	  || status=1; \
	  grep -h '^PLACED CHECKS' $(CI_LANE)/placed_checks_$$mode.log; \
	done; exit $$status

ci-equiv-igr_lane: EQUIV_LANE_NETLIST = $(CI_LANE_PLACED)/igr_lane.v
ci-equiv-igr_lane: equiv-igr_lane

# constraints and taps of every level before routing
ci-early-igr_lane:
	$(call ci_signoff,igr_lane,--early $(CI_LANE_PLACED)/igr_lane.def,early)

# The partition's views are pointed at an empty folder, since another group writes them while this
# check runs. The partitions are then black boxes, as they are before routing.
ci-early-impost_igr:
	$(ci_top_make) synth-impost_igr
	$(call ci_signoff,impost_igr,--early $(SYNTH)/impost_igr/impost_igr.v -D lane_views=$(CI)/no_lane_views,early)

# floorplan and scan targets of the placed design and the flow's settings
ci-floorplan-igr_lane:
	$(PYTHON) scripts/check_floorplan.py --def $(CI_LANE_PLACED)/igr_lane.def --settings $(LANE_FLOW)/floorplan.toml \
	  --config $(LANE_CONFIG) --stage placement $(addprefix --lef ,$(ASAP7_LEFS))

# the top's floorplan targets on its flow's settings and floorplan.json, then on its placed design
TOP_PLAN = $(IGR_TOP_BUILD)/floorplan/floorplan.json
TOP_CHECK_LEFS = $(TOP_MACRO_LEFS) $(IGR_TOP_LANE_LEF)

ci-floorplan-impost_igr-settings: abstract-igr_lane
	$(ci_top_make) $(IGR_TOP_BUILD)/floorplan/floorplan.tcl
	$(PYTHON) scripts/check_floorplan.py --targets flow/impost_igr/targets.json --pending signoff/pending \
	  --floorplan $(TOP_PLAN) --netlist $(SYNTH)/impost_igr/impost_igr.v --config flow/impost_igr/config.mk \
	  --partition-settings $(LANE_FLOW)/floorplan.toml $(addprefix --lef ,$(TOP_CHECK_LEFS))
	FLOORPLAN_CHECK_PLAN=$(TOP_PLAN) FLOORPLAN_CHECK_NETLIST=$(SYNTH)/impost_igr/impost_igr.v \
	  FLOORPLAN_CHECK_LEFS="$(strip $(TOP_CHECK_LEFS))" $(PYTHON) -m pytest -q -p no:cacheprovider scripts/test_check_floorplan.py

# the top is placed against the routed partition's abstract, which a new make call then finds, and
# globally routed for the datapath band's cut
ci-floorplan-impost_igr: abstract-igr_lane
	$(ci_top_make) impost_igr_cut
	$(MAKE) --no-print-directory ci-floorplan-impost_igr-check

ci-floorplan-impost_igr-check:
	$(PYTHON) scripts/check_floorplan.py --targets flow/impost_igr/targets.json --pending signoff/pending \
	  --def $(IGR_TOP_RESULTS)/3_place.odb.def --partition-def $(LANE_FINAL)/igr_lane.def \
	  --band-cut $(IGR_TOP_BUILD)/reports/band_cut.json $(addprefix --lef ,$(ASAP7_LEFS) $(TOP_CHECK_LEFS))
