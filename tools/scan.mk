# scan flush of a netlist in poppy, from tests/scan/run.sh
# the cell models are a run-time copy in SCAN_WORK, made by tests/scan/cell_models.py

POPPY ?= poppy
SCAN_MODELS ?= models/fakeram7_64x256.sv models/fakeregfile_32x46.sv

.PHONY: scan-flush

# timing checks stay off, so the platform's models shift on their clock edges alone
scan-flush:
	$(POPPY) sim -nospecify $(SCAN_WORK)/cells.v $(SCAN_MODELS) $(SCAN_NETLISTS) tests/scan/scan_tb.sv \
	  -I $(SCAN_WORK) --top scan_tb --seed 1 > $(SCAN_WORK)/sim.log 2>&1 \
	  || { tail -30 $(SCAN_WORK)/sim.log; exit 1; }
	@grep '^chain\|PASS' $(SCAN_WORK)/sim.log
