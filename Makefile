# ============================================================================
# Makefile : build, test and sign-off targets of epimac
# ============================================================================

SHELL       := /bin/bash
NUM_CLASSES ?= 4
THREADS     ?= 8
SIGNOFF     ?= signoff
CONFIG      := signoff/epimac.toml

.PHONY: all test ci-function ci-physical lock-bench signoff clean

all: test

# ----------------------------------------------------------------------------
# Stage makefiles
# ----------------------------------------------------------------------------

-include mk/model.mk
-include mk/flow.mk
-include tb/bench.mk
-include mk/checks.mk
-include mk/reports.mk
-include mk/scan.mk
-include mk/formal.mk
-include mk/views.mk

# ----------------------------------------------------------------------------
# Verification in CI
# ----------------------------------------------------------------------------

CI_CHECKS   ?= lock,design,bench,coverage,mutants
CI_FLOW_DIR := build/flow-ci

# Everything CI runs: the function checks and the physical flow side by side.
test:
	$(MAKE) -j2 ci-function ci-physical

ci-function: model-reference xprop xprop-negative
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) -j 4 --out build/signoff-ci

ci-physical:
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-negative FLOW_DIR=$(CI_FLOW_DIR) FLOW_THREADS=4
	$(SIGNOFF) run $(CONFIG) --early $(CI_FLOW_DIR)/gplace.odb -j 4 --out build/signoff-early

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------
# Every result is rebuilt from the committed files into build/flow, then the
# project's own reports and the sign-off command run on it. A failing report
# does not stop the others; the target fails at the end if any did. The whole
# run writes its figures to runs/signoff.csv (--record), to be committed.
SIGNOFF_FLOW  := build/flow
SIGNOFF_STEPS := scan-sim scan-sim-negative scan-netlist-negative reports reports-negative \
                 power-sources power-sources-negative

signoff:
	$(MAKE) flow-gds flow-picture FLOW_DIR=$(SIGNOFF_FLOW) FLOW_THREADS=$(THREADS) NUM_CLASSES=$(NUM_CLASSES)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) -k $$step FLOW_DIR=$(SIGNOFF_FLOW) POWER_DB=$(SIGNOFF_FLOW)/final.odb || failed="$$failed $$step"; \
	done; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --record || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET failed:$$failed"; exit 1; fi

lock-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

clean:
	rm -rf build/flow build/tb build/signoff
