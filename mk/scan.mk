# ============================================================================
# scan.mk : scan shift simulation of a placed or later database
# ============================================================================

SCAN_DIR      ?= build/scan
SCAN_FLOW_DIR ?= $(if $(FLOW_DIR),$(FLOW_DIR),build/flow)
SCAN_STAGES   := final route cts place gplace
SCAN_DB       ?= $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),$(SCAN_FLOW_DIR)/$(stage).odb)))
SCAN_KIT_V    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACROS   := $(wildcard tb/models/fake*.sv)
SCAN_MASKS    := 1111 2222 4444 8888
SCAN_BROKEN   := 5 500

.PHONY: scan-netlist scan-sim scan-sim-negative scan-netlist-negative

# ----------------------------------------------------------------------------
# Netlist, chain listing and cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models only, so the LVT and SLVT names are made from
# them. Each register output gets 10 ps, because the zero-delay clock tree
# would otherwise let a flop on a deeper leaf take its neighbour's new value.
scan-netlist:
	@test -n "$(SCAN_DB)" || { echo "SCAN FAIL no placed database in $(SCAN_FLOW_DIR)"; exit 1; }
	@mkdir -p $(SCAN_DIR)/cells
	@echo "scan netlist from $(SCAN_DB)"
	SCAN_DB=$(SCAN_DB) SCAN_DIR=$(SCAN_DIR) openroad -exit -no_init -threads 4 scripts/write_scan_netlist.tcl \
	  > $(SCAN_DIR)/write.log 2>&1 || { grep "^SCAN\|ERROR" $(SCAN_DIR)/write.log; exit 1; }
	@grep "^SCAN" $(SCAN_DIR)/write.log
	for vt in L R SL; do \
	  cat $(SCAN_KIT_V)/asap7sc7p5t_*_RVT_TT_*.v \
	  | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e 's/buf (\(QN\?\), int_fwire_\(IQN\?\));/buf #0.01 (\1, int_fwire_\2);/' \
	  > $(SCAN_DIR)/cells/asap7_cells_$$vt.v; done

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
# Icarus compiles the netlist in seconds, where Verilator took 20 minutes.
# Four runs share the random part: each randomizes four chains and walks a
# zero through the others, and every run walks a one through all sixteen.
define scan_compile
	iverilog -g2012 -s scan_shift_tb -o $(2) $(SCAN_DIR)/cells/asap7_cells_L.v $(SCAN_DIR)/cells/asap7_cells_R.v \
	  $(SCAN_DIR)/cells/asap7_cells_SL.v $(SCAN_MACROS) $(1) tests/scan_shift_tb.sv \
	  > $(2).log 2>&1 || { grep -v "sorry: ifnone" $(2).log | head -20; exit 1; }
endef

scan-sim: scan-netlist
	$(call scan_compile,$(SCAN_DIR)/epimac_scan.v,$(SCAN_DIR)/scan_shift.vvp)
	@start=$$(date +%s); \
	for mask in $(SCAN_MASKS); do \
	  vvp -n $(SCAN_DIR)/scan_shift.vvp +chains=$(SCAN_DIR)/scan_chains.txt +random_mask=$$mask \
	    > $(SCAN_DIR)/shift_$$mask.log 2>&1 & \
	done; wait; \
	failed=0; \
	for mask in $(SCAN_MASKS); do \
	  grep "^SCAN FAIL" $(SCAN_DIR)/shift_$$mask.log; \
	  grep -q "^SCAN PASS" $(SCAN_DIR)/shift_$$mask.log || failed=1; \
	done; \
	grep "^chain" $(SCAN_DIR)/shift_$(firstword $(SCAN_MASKS)).log; \
	echo "shift runs took $$(( $$(date +%s) - start )) s"; \
	if [ $$failed = 0 ]; then grep -h "^SCAN PASS" $(SCAN_DIR)/shift_*.log; else echo "SCAN FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# Negative case
# ----------------------------------------------------------------------------
# A copy of the netlist has the scan input of one flop (chain 5, position
# 500) tied to test_mode, and the run must report that chain.
scan-sim-negative: scan-netlist
	@mkdir -p $(SCAN_DIR)/negative
	set -- $(SCAN_BROKEN); \
	name=$$(awk -v chain=$$1 -v position=$$2 '$$1 == "chain" { current = $$2; count = 0 } \
	  $$1 == "flop" && current == chain && ++count == position { print $$4; exit }' $(SCAN_DIR)/scan_chains.txt); \
	awk -v target="$$name" 'BEGIN { gsub(/\\/, "", target); if (target !~ /^[A-Za-z_][A-Za-z0-9_$$]*$$/) target = "\\" target } \
	  $$2 == target { inside = 1 } \
	  inside && sub(/\.SI\([^)]*\)/, ".SI(test_mode)") { inside = 0; tied++ } \
	  { print } END { if (tied != 1) exit 1 }' $(SCAN_DIR)/epimac_scan.v > $(SCAN_DIR)/negative/epimac_scan.v \
	  || { echo "could not tie the scan input of $$name"; exit 1; }; \
	echo "scan input of $$name tied to test_mode"
	$(call scan_compile,$(SCAN_DIR)/negative/epimac_scan.v,$(SCAN_DIR)/negative/scan_shift.vvp)
	vvp -n $(SCAN_DIR)/negative/scan_shift.vvp +chains=$(SCAN_DIR)/scan_chains.txt +random_mask=0 \
	  > $(SCAN_DIR)/negative/shift.log 2>&1 || true
	@grep "^SCAN" $(SCAN_DIR)/negative/shift.log
	@if grep -q "^SCAN PASS" $(SCAN_DIR)/negative/shift.log; then echo "the shift test passed a broken chain"; exit 1; fi
	@grep -q "^SCAN FAIL chain $(firstword $(SCAN_BROKEN)) bit" $(SCAN_DIR)/negative/shift.log
	@echo "the shift test fails as it must on a broken chain"

# The writer must fail on a flop without a scan input that is neither a
# spare nor a lane reset synchronizer stage.
scan-netlist-negative:
	@test -n "$(SCAN_DB)" || { echo "SCAN FAIL no placed database in $(SCAN_FLOW_DIR)"; exit 1; }
	SCAN_DB=$(SCAN_DB) STRAY_DB=$(abspath $(SCAN_DIR))/negative/stray_flop.odb openroad -exit -no_init \
	  tests/cases/scan_stray_flop.tcl > $(SCAN_DIR)/stray_flop.log 2>&1 || { tail -5 $(SCAN_DIR)/stray_flop.log; exit 1; }
	@if SCAN_DB=$(abspath $(SCAN_DIR))/negative/stray_flop.odb SCAN_DIR=$(abspath $(SCAN_DIR))/negative \
	     openroad -exit -no_init -threads 4 scripts/write_scan_netlist.tcl > $(SCAN_DIR)/negative/write.log 2>&1; then \
	  echo "the scan netlist writer passed a flop without a scan input"; exit 1; fi
	@grep -q "^SCAN flop without a scan input: stray_flop" $(SCAN_DIR)/negative/write.log
	@echo "the scan netlist writer fails as it must on a flop without a scan input"

