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

lock-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

clean:
	rm -rf build/flow build/tb build/signoff
