# equivalence of the placed partition with its RTL, in eqcheck, with a reference from gatesyn
# make equiv-igr_lane EQUIV_LANE_NETLIST=NETLIST, after synth-igr_lane

EQUIV_WORK = build/equiv/igr_lane
EQUIV_LANE_NETLIST ?= build/ci/igr_lane/placed/igr_lane.v

comma := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(ASAP7_SLOW_LIBS))))

.PHONY: equiv-igr_lane

# the checker refuses inputs in its own folder and paths through a symbolic link, so the job runs
# in the real folder with its inputs in in/
# scan_out is dropped from the reference and the netlist, since the RTL ties it low and the chains
# are stitched in layout; scan_en is held low in the job
equiv-igr_lane: $(SYNTH)/igr_lane/igr_lane.v $(EQUIV_LANE_NETLIST) tools/equiv_igr_lane.yaml
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)/in
	$(GATESYN) ref --top igr_lane $(addprefix --lib ,$(ASAP7_SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_WORK)/in/findings.txt -o $(EQUIV_WORK)/in/ref.v $(LANE_RTL) > $(EQUIV_WORK)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_WORK)/ref.log; exit 1; }
	@grep -v '^\(wire\|memory\|module\|file\) ' $(EQUIV_WORK)/in/findings.txt || true
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s*\[3:0\]\s*scan_out;/wire [3:0] scan_out;/' \
	  $(EQUIV_LANE_NETLIST) > $(EQUIV_WORK)/in/net.v
	@if grep -q 'output.*\bscan_out\b' $(EQUIV_WORK)/in/net.v; then \
	  echo "FAIL scan_out is still an output of $(EQUIV_WORK)/in/net.v"; exit 1; fi
	cp -r $(SYNTH)/igr_lane/stages $(EQUIV_WORK)/in/stages
	sed "s|@LIBS@|$(EQUIV_LIBS)|" tools/equiv_igr_lane.yaml > $(EQUIV_WORK)/job.yaml
	(cd $$(realpath $(EQUIV_WORK)) && $(call prove,job.yaml) > eqcheck.out 2>&1); status=$$?; \
	  grep 'Verdict' $(EQUIV_WORK)/eqcheck.out || tail -20 $(EQUIV_WORK)/eqcheck.out; \
	  test $$status -eq 0
