# ============================================================================
# views.mk : hand-off views of the routed block and their check
# ============================================================================

VIEWS_FLOW     ?= build/flow
VIEWS_DIR      ?= build/views
VIEWS_THREADS  ?= 4
VIEWS_CORNERS  := slow typical fast
VIEWS_SOURCES  := final.odb final.gds final.v final.spef
VIEWS_OPENROAD  = openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_ENV       = FLOW_DIR=$(abspath $(VIEWS_FLOW)) FLOW_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(abspath $(VIEWS_DIR))
VIEWS_WORK      = $(VIEWS_DIR)/work

.PHONY: views views-database views-copies views-sdc views-lef views-liberty views-reports \
        views-check views-check-negative views-check-loads views-check-loads-negative

# ----------------------------------------------------------------------------
# Routed database as it stands
# ----------------------------------------------------------------------------
# The views read the final stage's files without naming them as
# prerequisites, so that a hand-off never starts the flow again.
views-database:
	@for file in $(VIEWS_SOURCES) lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; do \
	  [ -f $(VIEWS_FLOW)/$$file ] || { echo "VIEWS FAIL no $(VIEWS_FLOW)/$$file"; exit 1; }; done
	@mkdir -p $(VIEWS_WORK)

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics
# ----------------------------------------------------------------------------
views-copies: views-database
	cp $(VIEWS_FLOW)/final.odb  $(VIEWS_DIR)/epimac.odb
	cp $(VIEWS_FLOW)/final.gds  $(VIEWS_DIR)/epimac.gds
	cp $(VIEWS_FLOW)/final.v    $(VIEWS_DIR)/epimac.v
	cp $(VIEWS_FLOW)/final.spef $(VIEWS_DIR)/epimac.spef

# ----------------------------------------------------------------------------
# Constraints of both modes
# ----------------------------------------------------------------------------
views-sdc: views-database
	for mode in func shift; do \
	  $(VIEWS_ENV) VIEW_MODE=$$mode $(VIEWS_OPENROAD) flow/view_constraints.tcl > $(VIEWS_WORK)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/sdc_$$mode.log; exit 1; }; \
	  grep "^VIEWS" $(VIEWS_WORK)/sdc_$$mode.log; done

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
views-lef: views-database
	$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@grep "^VIEWS" $(VIEWS_WORK)/abstract.log

# ----------------------------------------------------------------------------
# Liberty models, one corner a session
# ----------------------------------------------------------------------------
# Each reads the functional SDC of views-sdc.
views-liberty: views-database
	@[ -f $(VIEWS_DIR)/epimac_func.sdc ] || { echo "VIEWS FAIL no $(VIEWS_DIR)/epimac_func.sdc, run views-sdc first"; exit 1; }
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ENV) VIEW_CORNER=$$corner $(VIEWS_OPENROAD) flow/timing_model.tcl > $(VIEWS_WORK)/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/liberty_$$corner.log; exit 1; }; \
	  grep "^VIEWS" $(VIEWS_WORK)/liberty_$$corner.log; done

# ----------------------------------------------------------------------------
# Gray-bus and latency reports
# ----------------------------------------------------------------------------
# The project's own reports, on the final database and its SPEF, with their
# output kept as text among the views.
views-reports: views-database
	$(MAKE) --no-print-directory report-gray FLOW_DIR=$(VIEWS_FLOW) REPORT_DIR=$(VIEWS_WORK)/reports \
	  REPORT_DB=$(VIEWS_FLOW)/final.odb REPORT_SPEF=$(VIEWS_FLOW)/final.spef > $(VIEWS_WORK)/gray.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/gray.log; exit 1; }
	for corner in slow fast; do \
	  grep -v '$(REPORT_BANNER)' $(VIEWS_WORK)/reports/gray_$$corner.log \
	    > $(VIEWS_DIR)/epimac_gray_$$([ $$corner = slow ] && echo ss || echo ff).rpt; done
	@grep -h "^REPORT" $(VIEWS_DIR)/epimac_gray_ss.rpt $(VIEWS_DIR)/epimac_gray_ff.rpt
	$(MAKE) --no-print-directory report-latency REPORT_DIR=$(VIEWS_WORK)/reports LATENCY_LOG= \
	  > $(VIEWS_DIR)/epimac_latency.rpt
	@{ echo; echo "Testbench log"; echo; cat $(VIEWS_WORK)/reports/latency.log; } >> $(VIEWS_DIR)/epimac_latency.rpt
	@grep "^REPORT" $(VIEWS_DIR)/epimac_latency.rpt

# ----------------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------------
views: views-database
	$(MAKE) --no-print-directory views-copies views-sdc views-lef
	$(MAKE) --no-print-directory views-liberty views-reports
	@ls $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Check of the views
# ----------------------------------------------------------------------------
# The LEF and the three models against the netlist's ports, each SDC as
# written on the flat block at SS and FF, then the port slacks of a top that
# holds the block as its model against those of the flat block, at SS and
# FF. Every step runs, and the target fails at the end if any did.
VIEWS_CHECK_ENV = FLOW_DIR=$(abspath $(VIEWS_FLOW)) VIEWS_DIR=$(abspath $(VIEWS_DIR))

define views_check_step
$(VIEWS_CHECK_ENV) $(1) sta -no_init -exit scripts/check_views.tcl > $(2) 2>&1; code=$$?; \
grep -E "^(LEF|Liberty|corner|SS|FF|left out|FAIL|Error|VIEWS_CHECK)" $(2) | head -40; \
[ $$code -eq 0 ] && grep -q "^VIEWS_CHECK .* PASS\|^VIEWS_CHECK flat-.* done" $(2)
endef

views-check:
	@mkdir -p $(VIEWS_WORK)
	@status=0; summary=""; \
	if $(call views_check_step,CHECK_STEP=pins,$(VIEWS_WORK)/check_pins.log); then summary="$$summary pins PASS"; \
	else summary="$$summary pins FAIL"; status=1; fi; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(VIEWS_WORK)/check_sdc_$${mode}_$$corner.log; \
	  if $(call views_check_step,CHECK_STEP=sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner,$$log) && \
	     ! grep -E "^Warning: .*(not found|no match)" $$log; then summary="$$summary sdc-$$mode-$$corner PASS"; \
	  else summary="$$summary sdc-$$mode-$$corner FAIL"; status=1; fi; done; done; \
	for corner in slow fast; do \
	  if $(call views_check_step,CHECK_STEP=flat CHECK_CORNER=$$corner,$(VIEWS_WORK)/check_flat_$$corner.log) && \
	     $(call views_check_step,CHECK_STEP=top CHECK_CORNER=$$corner,$(VIEWS_WORK)/check_top_$$corner.log); then \
	    summary="$$summary liberty-$$corner PASS"; \
	  else summary="$$summary liberty-$$corner FAIL"; status=1; fi; done; \
	echo "VIEWS_CHECK $$([ $$status -eq 0 ] && echo PASS || echo FAIL)$$summary"; exit $$status

# The check must fail on an abstract that lacks one pin, on a shift SDC
# that holds scan_en again, and on a comparison held to 0.01 ps.
views-check-negative:
	@mkdir -p $(VIEWS_DIR)/tests
	tclsh tests/cases/shift_scan_en_held.tcl $(VIEWS_DIR)/epimac_shift.sdc $(VIEWS_DIR)/tests/epimac_shift_held.sdc
	@if $(call views_check_step,CHECK_STEP=sdc CHECK_MODE=shift CHECK_CORNER=slow \
	      CHECK_SDC=$(abspath $(VIEWS_DIR))/tests/epimac_shift_held.sdc,$(VIEWS_WORK)/check_sdc_negative.log); then \
	  echo "check_views passed a shift SDC that holds scan_en"; exit 1; fi
	@grep -q "^FAIL  shift mode hold at SS is -" $(VIEWS_WORK)/check_sdc_negative.log
	tclsh tests/cases/lef_missing_pin.tcl $(VIEWS_DIR)/epimac.lef $(VIEWS_DIR)/tests/epimac_missing_pin.lef
	@if $(call views_check_step,CHECK_STEP=pins CHECK_LEF=$(abspath $(VIEWS_DIR))/tests/epimac_missing_pin.lef, \
	      $(VIEWS_WORK)/check_pins_negative.log); then \
	  echo "check_views passed an abstract without a pin"; exit 1; fi
	@grep -q "^FAIL  port .* of the netlist has no LEF pin" $(VIEWS_WORK)/check_pins_negative.log
	@[ -f $(VIEWS_WORK)/check_flat_slow.txt ] || { echo "VIEWS FAIL no flat slacks, run views-check first"; exit 1; }
	@if $(call views_check_step,CHECK_STEP=top CHECK_CORNER=slow CHECK_LIMIT_PS=0.01, \
	      $(VIEWS_WORK)/check_top_negative.log); then \
	  echo "check_views passed a limit of 0.01 ps"; exit 1; fi
	@grep -q "^FAIL  .* differs by .* above 0.0" $(VIEWS_WORK)/check_top_negative.log
	@echo "check_views fails as it must on an abstract without a pin, on scan_en held in shift and on a limit of 0.01 ps"

# ----------------------------------------------------------------------------
# Models against the flat block at other loads
# ----------------------------------------------------------------------------
# views-check compares at the port budgets' 10 fF. This compares the port
# slacks of the SS and FF models with the flat block's at each chip load of
# VIEWS_CHECK_LOADS on every output, under the same 5 ps limit.
VIEWS_CHECK_LOADS ?= 0 20 50

views-check-loads:
	@mkdir -p $(VIEWS_WORK)
	@status=0; summary=""; \
	for load in $(VIEWS_CHECK_LOADS); do for corner in slow fast; do \
	  if $(call views_check_step,CHECK_STEP=flat CHECK_CORNER=$$corner CHECK_OUTPUT_LOAD=$$load,$(VIEWS_WORK)/check_flat_$${corner}_load$$load.log) && \
	     $(call views_check_step,CHECK_STEP=top CHECK_CORNER=$$corner CHECK_OUTPUT_LOAD=$$load,$(VIEWS_WORK)/check_top_$${corner}_load$$load.log); then \
	    summary="$$summary liberty-$$corner-$${load}fF PASS"; \
	  else summary="$$summary liberty-$$corner-$${load}fF FAIL"; status=1; fi; done; done; \
	echo "VIEWS_CHECK_LOADS $$([ $$status -eq 0 ] && echo PASS || echo FAIL)$$summary"; exit $$status

# The check must fail on the SS model as write_timing_model wrote it, before
# its output tables were taken from the flat block, at 20 fF.
views-check-loads-negative:
	@[ -f $(VIEWS_WORK)/check_flat_slow_load20.txt ] || { echo "VIEWS FAIL no flat slacks at 20 fF, run views-check-loads first"; exit 1; }
	@[ -f $(VIEWS_WORK)/epimac_ss.written.lib ] || { echo "VIEWS FAIL no $(VIEWS_WORK)/epimac_ss.written.lib, run views-liberty first"; exit 1; }
	@if $(call views_check_step,CHECK_STEP=top CHECK_CORNER=slow CHECK_OUTPUT_LOAD=20 \
	      CHECK_LIBERTY=$(abspath $(VIEWS_WORK))/epimac_ss.written.lib,$(VIEWS_WORK)/check_top_negative_load20.log); then \
	  echo "check_views passed the model as written at 20 fF"; exit 1; fi
	@grep -q "^FAIL  .* output setup differs by .* above 5.00" $(VIEWS_WORK)/check_top_negative_load20.log
	@echo "check_views fails as it must on the model as write_timing_model wrote it, at 20 fF"
