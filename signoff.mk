# make signoff: both levels from the committed files to GDS, the sign-off command on each level,
# and the project's own checks of what it does not measure

.PHONY: signoff signoff-igr_lane signoff-impost_igr signoff-checks

SIGNOFF_THREADS ?= 4
# more flags for each sign-off run, such as --record to write the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
CHECK_LANE = build/igr_lane/final/igr_lane
CHECK_TOP = build/impost_igr/final/impost_igr
CHECK_OUT = build/checks
# seeds of the four-state runs and the scan flush (two or more, and every one must pass)
CHECK_SEEDS ?= 1 2

signoff: signoff-igr_lane signoff-impost_igr signoff-checks

# the partition first, since the top reads its views and its verdict
signoff-igr_lane: final-igr_lane
	signoff run signoff/igr_lane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-impost_igr: signoff-igr_lane impost_igr_final
	signoff run signoff/impost_igr.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# every check runs, and the target fails if any of them failed
# the top's floorplan check also reads the band's cut, which impost_igr_cut takes from a global route
signoff-checks: final-igr_lane impost_igr_final impost_igr_cut
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	$(PYTHON) scripts/gray_bus_report.py --lane-netlist $(CHECK_LANE).v --lane-spef $(CHECK_LANE).spef \
	  --top-netlist $(CHECK_TOP).v --top-spef $(CHECK_TOP).spef || status=1; \
	$(PYTHON) scripts/clock_report.py --lane-netlist $(CHECK_LANE).v --lane-spef $(CHECK_LANE).spef \
	  --top-netlist $(CHECK_TOP).v --top-spef $(CHECK_TOP).spef || status=1; \
	for corner in slow fast; do for mode in func shift; do \
	  CORNER=$$corner MODE=$$mode LANE_NETLIST=$(CHECK_LANE).v LANE_SPEF=$(CHECK_LANE).spef \
	    TOP_NETLIST=$(CHECK_TOP).v TOP_SPEF=$(CHECK_TOP).spef \
	    sta -no_init -exit scripts/flat_timing.tcl > $(CHECK_OUT)/flat_$$corner.$$mode.log 2>&1 || status=1; \
	  tail -3 $(CHECK_OUT)/flat_$$corner.$$mode.log; \
	done; done; \
	LANE_NETLIST=$(CHECK_LANE).v FLOW_HOME=$(FLOW_HOME) sta -no_init -exit scripts/shift_input_ends.tcl \
	  > $(CHECK_OUT)/shift_input_ends.log 2>&1 || status=1; \
	tail -1 $(CHECK_OUT)/shift_input_ends.log; \
	TOP_NETLIST=$(CHECK_TOP).v LANE_LIB=$(IGR_TOP_LANE_LIB) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -exit scripts/shift_crossing_ends.tcl > $(CHECK_OUT)/shift_crossing_ends.log 2>&1 || status=1; \
	tail -1 $(CHECK_OUT)/shift_crossing_ends.log; \
	NETLIST=$(CHECK_LANE).v MODULE=igr_lane FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -exit scripts/scan_enable_ties.tcl > $(CHECK_OUT)/scan_enable_ties_lane.log 2>&1 || status=1; \
	tail -1 $(CHECK_OUT)/scan_enable_ties_lane.log; \
	NETLIST=$(CHECK_TOP).v MODULE=impost_igr LANE_LIB=$(IGR_TOP_LANE_LIB) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -exit scripts/scan_enable_ties.tcl > $(CHECK_OUT)/scan_enable_ties_top.log 2>&1 || status=1; \
	tail -1 $(CHECK_OUT)/scan_enable_ties_top.log; \
	$(PYTHON) scripts/slvt_share.py $(CHECK_LANE).v || status=1; \
	$(PYTHON) scripts/slvt_share.py $(CHECK_TOP).v || status=1; \
	$(PYTHON) scripts/check_floorplan.py --targets flow/impost_igr/targets.json --def $(CHECK_TOP).def \
	  --partition-def $(CHECK_LANE).def --band-cut $(IGR_TOP_BUILD)/reports/band_cut.json \
	  $(addprefix --lef ,$(ASAP7_LEFS) $(TOP_MACRO_LEFS) $(IGR_TOP_LANE_LEF)) || status=1; \
	FOURSTATE_SEEDS="$(CHECK_SEEDS)" sh tests/fourstate/run.sh || status=1; \
	SCAN_SEEDS="$(CHECK_SEEDS)" sh tests/scan/run.sh $(CHECK_LANE).v igr_lane || status=1; \
	SCAN_SEEDS="$(CHECK_SEEDS)" sh tests/scan/run.sh $(CHECK_TOP).v impost_igr $(CHECK_LANE).v || status=1; \
	sh tests/latency/run.sh || status=1; \
	sh tests/depth2/run.sh || status=1; \
	exit $$status
