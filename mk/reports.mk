# ============================================================================
# reports.mk : clock, Gray bus, latency and utilization reports
# ============================================================================

REPORT_DIR     ?= build/reports
REPORT_THREADS ?= 4
REPORT_STAGES  ?= floorplan pdn scan gplace place cts route droute final
REPORT_DB      ?= $(lastword $(foreach stage,$(REPORT_STAGES),$(wildcard $(FLOW_DIR)/$(stage).odb)))
REPORT_SPEF    ?= $(wildcard $(basename $(REPORT_DB)).spef)
REPORT_BENCH   ?= $(or $(BENCH_DIR),build/bench)
REPORT_PERIOD  ?= $(or $(BENCH_PERIOD),0.969697)
LATENCY_LOG    ?=

REPORT_OPENROAD = openroad -exit -no_init -threads $(REPORT_THREADS)
REPORT_ENV      = FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_THREADS=$(REPORT_THREADS) \
                  REPORT_DB=$(abspath $(REPORT_DB)) REPORT_SPEF=$(if $(REPORT_SPEF),$(abspath $(REPORT_SPEF)))
REPORT_BANNER   = ^\[INFO\|^OpenROAD \|^Features included\|^This program\|^Components of this

.PHONY: reports reports-negative report-database \
        report-clocks report-clocks-negative report-gray report-gray-negative \
        report-latency report-latency-negative report-utilization report-utilization-negative

# ----------------------------------------------------------------------------
# One session of a report
# ----------------------------------------------------------------------------
# $(call report_session,SETTINGS,SCRIPT,LOG) passes only on a zero exit and
# a PASS line in the log, so a crash or a missing figure fails.
define report_session
$(1) $(REPORT_OPENROAD) $(2) > $(3) 2>&1; code=$$?; \
grep -v '$(REPORT_BANNER)' $(3); \
[ $$code -eq 0 ] && grep -q '^REPORT [^ ]* PASS' $(3)
endef

report-database:
	@if [ -z "$(REPORT_DB)" ] || [ ! -f "$(REPORT_DB)" ]; then \
	  echo "REPORT database FAIL no database of the stages $(REPORT_STAGES) in $(FLOW_DIR)"; exit 1; fi
	@mkdir -p $(REPORT_DIR)

# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------
# One session for each corner and mode, since a generated clock's latency
# mixes the corners when several are loaded.
report-clocks: report-database
	@status=0; summary=""; \
	for corner in slow fast; do for mode in func shift; do \
	  if $(call report_session,$(REPORT_ENV) REPORT_CORNER=$$corner REPORT_MODE=$$mode, \
	       scripts/report_clocks.tcl,$(REPORT_DIR)/clocks_$${corner}_$${mode}.log); then \
	    summary="$$summary $$corner-$$mode PASS"; \
	  else summary="$$summary $$corner-$$mode FAIL"; status=1; fi; \
	  echo; done; done; \
	echo "REPORT clocks $$([ $$status -eq 0 ] && echo PASS || echo FAIL)$$summary"; exit $$status

# The report must fail once the skew limit is below the measured skew.
report-clocks-negative: report-database
	@if $(call report_session,$(REPORT_ENV) REPORT_CORNER=slow REPORT_MODE=func SKEW_LIMIT_PS=1, \
	      scripts/report_clocks.tcl,$(REPORT_DIR)/clocks_negative.log); then \
	  echo "report_clocks passed a skew limit of 1 ps"; exit 1; fi
	@grep -q "^FAIL  .* skew .* above 1$$" $(REPORT_DIR)/clocks_negative.log
	@echo "report_clocks fails as it must on a skew limit of 1 ps"

# ----------------------------------------------------------------------------
# Gray pointer buses
# ----------------------------------------------------------------------------
report-gray: report-database
	@status=0; summary=""; \
	for corner in slow fast; do \
	  if $(call report_session,$(REPORT_ENV) REPORT_CORNER=$$corner, \
	       scripts/report_gray.tcl,$(REPORT_DIR)/gray_$$corner.log); then \
	    summary="$$summary $$corner PASS"; \
	  else summary="$$summary $$corner FAIL"; status=1; fi; \
	  echo; done; \
	echo "REPORT gray $$([ $$status -eq 0 ] && echo PASS || echo FAIL)$$summary"; exit $$status

# The report must fail on a database whose lane 1 write pointer has one
# bit launched from the far corner of the core. The copy is timed on the
# placement estimate, since its parasitics no longer fit any SPEF.
report-gray-negative: report-database
	@$(REPORT_ENV) DETOUR_DB=$(abspath $(REPORT_DIR))/tests/gray_detour.odb \
	  $(REPORT_OPENROAD) tests/cases/gray_detour.tcl > $(REPORT_DIR)/gray_detour.log 2>&1 \
	  || { tail -5 $(REPORT_DIR)/gray_detour.log; exit 1; }
	@if $(call report_session,$(REPORT_ENV) REPORT_DB=$(abspath $(REPORT_DIR))/tests/gray_detour.odb \
	      REPORT_SPEF= REPORT_CORNER=slow,scripts/report_gray.tcl,$(REPORT_DIR)/gray_negative.log); then \
	  echo "report_gray passed a detoured Gray bit"; exit 1; fi
	@grep -q "^FAIL  lane 1 write .* above" $(REPORT_DIR)/gray_negative.log
	@echo "report_gray fails as it must on a detoured Gray bit"

# ----------------------------------------------------------------------------
# Receive latency
# ----------------------------------------------------------------------------
# The testbench's latency run is run afresh unless LATENCY_LOG names a log.
ifeq ($(LATENCY_LOG),)
report-latency: $(REPORT_BENCH)/epimac_tb
	@mkdir -p $(REPORT_DIR)
	@python3 scripts/report_latency.py --bench $< --period-ns $(REPORT_PERIOD) --log $(REPORT_DIR)/latency.log
else
report-latency:
	@python3 scripts/report_latency.py --log $(LATENCY_LOG)
endif

# The report must fail on a limit below the figure, and on a log without it.
report-latency-negative: report-latency
	@if python3 scripts/report_latency.py --log $(or $(LATENCY_LOG),$(REPORT_DIR)/latency.log) --limit 1 \
	     > $(REPORT_DIR)/latency_negative.log; then \
	  echo "report_latency passed a limit of 1 cycle"; exit 1; fi
	@grep -q "^REPORT latency FAIL .* limit 1$$" $(REPORT_DIR)/latency_negative.log
	@if python3 scripts/report_latency.py --log /dev/null > $(REPORT_DIR)/latency_missing.log; then \
	  echo "report_latency passed a log without the figure"; exit 1; fi
	@grep -q "^REPORT latency FAIL rx_latency_cycles missing" $(REPORT_DIR)/latency_missing.log
	@echo "report_latency fails as it must on a limit of 1 cycle and on a log without the figure"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
report-utilization: report-database
	@$(call report_session,$(REPORT_ENV),scripts/report_utilization.tcl,$(REPORT_DIR)/utilization.log)

# The report must fail once the ceiling is below the measured utilization.
report-utilization-negative: report-database
	@if $(call report_session,$(REPORT_ENV) UTILIZATION_MAX_PCT=10, \
	      scripts/report_utilization.tcl,$(REPORT_DIR)/utilization_negative.log); then \
	  echo "report_utilization passed a ceiling of 10%"; exit 1; fi
	@grep -q "^REPORT utilization FAIL" $(REPORT_DIR)/utilization_negative.log
	@echo "report_utilization fails as it must on a ceiling of 10%"

# ----------------------------------------------------------------------------
# All reports, with the SLVT share from the flow's own check
# ----------------------------------------------------------------------------
reports: report-clocks report-gray report-latency report-utilization check-slvt

reports-negative: report-clocks-negative report-gray-negative report-latency-negative \
                  report-utilization-negative check-slvt-negative
