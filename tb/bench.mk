# ============================================================================
# bench.mk : build and run the epimac testbench under Verilator
# ============================================================================

BENCH_DIR     := build/bench
BENCH_PERIOD  := 0.969697
BENCH_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MODELS  := $(wildcard tb/models/*.sv)
BENCH_SOURCES := tb/epimac_tb_pkg.sv tb/lane_gearbox.sv tb/lane_partner.sv tb/fabric_model.sv \
                 tb/axi_master.sv tb/epimac_tb.sv
BENCH_RUNS    := workload latency reset_core reset_lane replay gate preempt skew backpressure \
                 short_frames registers line_errors

# Runs kept out of the sign-off list
BENCH_EXTRA_RUNS := init_flood idle_repeats scan_stopped transmit_cases receive_cases

# The model is compiled at -O1 in three jobs, except the files of more than
# 4 MB, which hold the runs as one coroutine and are compiled without
# optimization. At -O1 that one file alone takes over half an hour. The
# precompiled headers are made again at -O1 for the other files, and the
# large objects are touched so that make keeps them.
BENCH_JOBS   ?= 3
BENCH_VFLAGS := --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb \
                --x-initial unique --x-assign unique --output-groups $(BENCH_JOBS) \
                --output-split-cfuncs 1000 --prefix Vepimac_tb
BENCH_DEPS   := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) tb/epimac_tb_runs.svh \
                tb/epimac_tb_transmit.svh tb/epimac_tb_receive.svh

# Bench build into folder $(1) with extra Verilator flags $(2)
define bench_build
	@mkdir -p $(1)
	@rm -rf $(1)/obj
	verilator $(BENCH_VFLAGS) $(2) --Mdir $(1)/obj --top-module epimac_tb -o ../epimac_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(1)/build.log 2>&1 \
	  || (tail -n 40 $(1)/build.log; exit 1)
	large=$$(cd $(1)/obj && find . -name '*.cpp' -size +4M -printf '%f\n' | sed 's/cpp$$/o/'); \
	( [ -z "$$large" ] || $(MAKE) -s -C $(1)/obj -f Vepimac_tb.mk -j $(BENCH_JOBS) OBJCACHE= OPT_FAST=-O0 $$large ) \
	  >> $(1)/build.log 2>&1 \
	  && rm -f $(1)/obj/*.gch \
	  && $(MAKE) -s -C $(1)/obj -f Vepimac_tb.mk -j $(BENCH_JOBS) OBJCACHE= OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	     Vepimac_tb__pch.h.fast.gch Vepimac_tb__pch.h.slow.gch >> $(1)/build.log 2>&1 \
	  && (cd $(1)/obj && touch $$large) \
	  && $(MAKE) -s -C $(1)/obj -f Vepimac_tb.mk -j $(BENCH_JOBS) OBJCACHE= OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	     >> $(1)/build.log 2>&1 \
	  || (tail -n 40 $(1)/build.log; exit 1)
endef

$(BENCH_DIR)/epimac_tb: $(BENCH_DEPS)
	$(call bench_build,$(BENCH_DIR),)

# ----------------------------------------------------------------------------
# One line per run, failing when any run fails
# ----------------------------------------------------------------------------

define bench_loop
	@failed=0; \
	for run in $(1); do \
	  $(2)/epimac_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $(2)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(2)/$$run.log | tail -n 1); \
	  printf '%-14s %s\n' $$run "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-extra bench-eight
bench: $(BENCH_DIR)/epimac_tb
	$(call bench_loop,$(BENCH_RUNS),$(BENCH_DIR))

bench-extra: $(BENCH_DIR)/epimac_tb
	$(call bench_loop,$(BENCH_EXTRA_RUNS),$(BENCH_DIR))

# ----------------------------------------------------------------------------
# Eight classes
# ----------------------------------------------------------------------------

# The runs that need eight classes, on a bench built with NUM_CLASSES = 8.
# EPIMAC_TB_CLASSES passes the bench parameter on to the block.
BENCH8_DIR  := build/bench8
BENCH8_RUNS := restart_eight restart_eight_express

$(BENCH8_DIR)/epimac_tb: $(BENCH_DEPS)
	$(call bench_build,$(BENCH8_DIR),-GNUM_CLASSES=8 +define+EPIMAC_TB_CLASSES)

bench-eight: $(BENCH8_DIR)/epimac_tb
	$(call bench_loop,$(BENCH8_RUNS),$(BENCH8_DIR))

# ----------------------------------------------------------------------------
# Seed sweep
# ----------------------------------------------------------------------------

# Each run once per Verilator seed FIRST_SEED to SEEDS, a line for each
# failing run and seed. A run passes only when its last line is BENCH PASS
# and it printed no BENCH FAIL.
FIRST_SEED ?= 1
SEEDS      ?= 40
RUNS  ?= $(BENCH_RUNS) $(BENCH_EXTRA_RUNS)

.PHONY: bench-seeds
bench-seeds: $(BENCH_DIR)/epimac_tb
	@mkdir -p $(BENCH_DIR)/seeds
	@passed=0; total=0; \
	for run in $(RUNS); do \
	  for seed in $$(seq $(FIRST_SEED) $(SEEDS)); do \
	    log=$(BENCH_DIR)/seeds/$$run.$$seed.log; \
	    $(BENCH_DIR)/epimac_tb +verilator+seed+$$seed +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    total=$$((total + 1)); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      printf '%-14s seed %-3s %s\n' $$run $$seed "$$(grep -m 1 'BENCH FAIL' $$log || echo "$${last:-no output}")"; \
	    fi; \
	  done; \
	done; \
	echo "BENCH SEEDS passed $$passed of $$total"; \
	[ $$passed -eq $$total ]
