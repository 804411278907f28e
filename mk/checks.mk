# ============================================================================
# checks.mk : project checks outside the sign-off command
# ============================================================================

XPROP_DIR    := build/xprop
XPROP_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_MODELS := $(wildcard tb/models/*.sv)

.PHONY: xprop xprop-negative

# ----------------------------------------------------------------------------
# Four-state reset check (Icarus)
# ----------------------------------------------------------------------------
# Concurrent assertions are left to Verilator; Icarus cannot parse them.
$(XPROP_DIR)/xprop.vvp: $(XPROP_FILES) $(XPROP_MODELS) tests/xprop_tb.sv
	@mkdir -p $(@D)
	iverilog -g2012 -gno-assertions -s xprop_tb -o $@ $(XPROP_MODELS) $(XPROP_FILES) tests/xprop_tb.sv

xprop: $(XPROP_DIR)/xprop.vvp
	vvp -n $< | tee $(XPROP_DIR)/xprop.log
	grep -q "^XPROP PASS" $(XPROP_DIR)/xprop.log

# The same run without a reset must fail, or the check shows nothing.
xprop-negative: $(XPROP_DIR)/xprop.vvp
	vvp -n $< +skip_reset | tee $(XPROP_DIR)/xprop-negative.log
	grep -q "^XPROP FAIL" $(XPROP_DIR)/xprop-negative.log

# ----------------------------------------------------------------------------
# Grid feed points in the sign-off configuration
# ----------------------------------------------------------------------------
# The committed sources must equal those printed from the grid in use. The
# database is read as it stands and never rebuilt from here.
POWER_DIR    := build/power
POWER_DB     ?= $(FLOW_DIR)/pdn.odb
POWER_CONFIG ?= signoff/epimac.common.toml

.PHONY: power-sources power-sources-negative $(POWER_DIR)/sources.txt

$(POWER_DIR)/sources.txt:
	@mkdir -p $(@D)
	@[ -f $(POWER_DB) ] || { echo "POWER sources FAIL no database $(POWER_DB)"; exit 1; }
	POWER_DB=$(abspath $(POWER_DB)) POWER_SOURCES=$(abspath $@).tmp openroad -exit -no_init scripts/power_sources.tcl \
	  > $(POWER_DIR)/sources.log 2>&1 || { tail -5 $(POWER_DIR)/sources.log; exit 1; }
	grep "^sources" $@.tmp > $@
	rm $@.tmp

power-sources: $(POWER_DIR)/sources.txt
	@grep "^sources" $(POWER_CONFIG) | diff -q - $< > /dev/null \
	  && echo "POWER sources PASS" || { echo "POWER sources FAIL $(POWER_CONFIG) differs from the grid"; exit 1; }

# A configuration with one feed point moved must fail the comparison.
power-sources-negative: $(POWER_DIR)/sources.txt
	@sed '0,/"M9", [0-9.]*,/s//"M9", 1.000,/' $(POWER_CONFIG) > $(POWER_DIR)/moved.toml
	@if $(MAKE) -s power-sources POWER_CONFIG=$(POWER_DIR)/moved.toml; then \
	  echo "power-sources passed a moved feed point"; exit 1; fi
	@echo "power-sources fails as it must on a moved feed point"
