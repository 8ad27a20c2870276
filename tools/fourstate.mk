# four-state runs of the benches in tests/fourstate, in poppy
# make -f tools/fourstate.mk fourstate-top fourstate-lane, from the repository root

POPPY ?= poppy
FOURSTATE_WORK ?= build/checks/fourstate
FOURSTATE_CASE ?= tests/cases/mix_2x400
FOURSTATE_SEED ?= 1

FOURSTATE_COMMON = rtl/igr_pkg.sv rtl/igr_sync.sv rtl/igr_reset_sync.sv rtl/igr_clock_mux.sv \
  rtl/igr_gray_counter.sv rtl/igr_cfg_send.sv rtl/igr_cfg_recv.sv
FOURSTATE_LANE_RTL ?= $(FOURSTATE_COMMON) $(filter-out rtl/igr_lane.sv,$(sort $(wildcard rtl/igr_lane_*.sv))) rtl/igr_lane.sv
FOURSTATE_TOP_RTL ?= rtl/igr_pkg.sv $(filter-out rtl/igr_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.sv))

.PHONY: fourstate-top fourstate-lane

# the log must end with the bench's own pass line, since an early stop exits 0 too
fourstate-top:
	@mkdir -p $(FOURSTATE_WORK)
	$(POPPY) sim $(FOURSTATE_TOP_RTL) tests/fourstate/fourstate_top_tb.sv --top fourstate_top_tb \
	  --seed $(FOURSTATE_SEED) +case=$(FOURSTATE_CASE) > $(FOURSTATE_WORK)/top.log 2>&1 \
	  || { tail -30 $(FOURSTATE_WORK)/top.log; exit 1; }
	@tail -5 $(FOURSTATE_WORK)/top.log
	@grep -q '^FOURSTATE PASS impost_igr' $(FOURSTATE_WORK)/top.log

fourstate-lane:
	@mkdir -p $(FOURSTATE_WORK)
	$(POPPY) sim $(FOURSTATE_LANE_RTL) tests/fourstate/fourstate_lane_tb.sv --top fourstate_lane_tb \
	  --seed $(FOURSTATE_SEED) +case=$(FOURSTATE_CASE) > $(FOURSTATE_WORK)/lane.log 2>&1 \
	  || { tail -30 $(FOURSTATE_WORK)/lane.log; exit 1; }
	@tail -5 $(FOURSTATE_WORK)/lane.log
	@grep -q '^FOURSTATE PASS igr_lane' $(FOURSTATE_WORK)/lane.log
