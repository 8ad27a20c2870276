# command lines of synthesis (gatesyn), place and route (laypnr), simulation (poppy) and equivalence (eqcheck)

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# every run is pinned to four threads, so results repeat
THREADS = 4

# ASAP7 libraries of one corner (SS, TT or FF), RVT first since the first library sets the units
ASAP7_DIR  = $(FLOW_HOME)/platforms/asap7
ASAP7_VTS  = R L SL
asap7_libs = $(foreach vt,$(ASAP7_VTS), \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
ASAP7_SLOW_LIBS    = $(call asap7_libs,SS)
ASAP7_TYPICAL_LIBS = $(call asap7_libs,TT)
ASAP7_FAST_LIBS    = $(call asap7_libs,FF)
ASAP7_CELL_LEFS = $(foreach vt,$(ASAP7_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_CELL_LEFS)

# synthesis: $(call synthesize,TOP,OUT_DIR,RTL,SDC,BLACK_BOXES,MACRO_LIBS,MACRO_LEFS)
synthesize = SYNTH_RTL="$(strip $(3))" SYNTH_SDC="$(4)" SYNTH_BLACKBOX="$(strip $(5))" \
  SYNTH_LIBS="$(strip $(ASAP7_SLOW_LIBS) $(6))" SYNTH_LEFS="$(strip $(ASAP7_LEFS) $(7))" \
  SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# the stock flow's steps, run by laypnr: $(call flow_step,CONFIG,TARGETS)
# DONT_USE_CELLS goes on the command line, since the platform overwrites it; the steps run one at a time
# (-j1) even under make -j, since the stock flow's do- targets name no order among themselves
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
flow_step = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(2)

# a script of OpenROAD commands in laypnr: $(call layout_script,SCRIPT,LOG), settings in the environment
layout_script = $(LAYPNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# equivalence: $(call prove,JOB)
prove = $(EQCHECK) --config $(1)
