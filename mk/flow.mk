# ============================================================================
# flow.mk : epimac from synthesis to GDS, checks and CI
# ============================================================================

FLOW_DIR      ?= build/flow
NUM_CLASSES   ?= 4
FLOW_THREADS  ?= 8
CLOCK_PERIOD  := 969.697
ASAP7         := $(FLOW_HOME)/platforms/asap7
OPENROAD      := openroad -exit -no_init -threads $(FLOW_THREADS)
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
NETLIST       ?= $(FLOW_DIR)/synth.v
FLOW_ENV       = FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_THREADS=$(FLOW_THREADS)

CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF, \
    asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
    asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
    asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
    asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib))
MACROS    := fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeregfile_32x46
comma     := ,
space     := $(subst ,, )

.PHONY: flow-synth flow-floorplan flow-pdn flow-scan flow-gplace flow-place flow-cts flow-route flow-droute flow-hold flow-eco \
        flow-final flow-gds flow-picture flow-latency \
        check-ir check-ir-negative check-floorplan check-floorplan-negative check-constraints \
        check-slvt check-slvt-negative ci-flow FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns only when the checksum of its inputs changes: each stamp is
# rewritten on every call, but only touched when its content differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Run-time copies of the kit's Liberty
# ----------------------------------------------------------------------------
# Yosys reads no packed Liberty, and OpenSTA loads a library name only once,
# so the macros' typical view gets a second name for the fast corner.
$(FLOW_DIR)/lib/.unpacked:
	@mkdir -p $(@D)
	for lib in $(CELL_LIBS); do \
	  if [ -f $(ASAP7)/lib/NLDM/$$lib.gz ]; then zcat $(ASAP7)/lib/NLDM/$$lib.gz > $(@D)/$$lib; \
	  else cp $(ASAP7)/lib/NLDM/$$lib $(@D)/$$lib; fi; done
	for macro in $(MACROS); do \
	  sed "1,/^ *library/s/library *( *$$macro *)/library ($${macro}_fast)/" \
	    $(ASAP7)/lib/NLDM/$$macro.lib > $(@D)/$${macro}_fast.lib; done
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW_DIR)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,NUM_CLASSES=$(NUM_CLASSES))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.sum | $(FLOW_DIR)/lib/.unpacked
	$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" NUM_CLASSES=$(NUM_CLASSES) CLOCK_PERIOD=$(CLOCK_PERIOD) \
	  yosys -c flow/synth.tcl > $(FLOW_DIR)/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	@awk '/=== epimac ===/{found=1} found && / cells$$/{print "SYNTH cells " $$1; exit}' $(FLOW_DIR)/synth_stat.txt

$(FLOW_DIR)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/reservation.tcl,)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum | $(FLOW_DIR)/lib/.unpacked
	$(FLOW_ENV) NETLIST=$(abspath $(NETLIST)) $(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	@grep "^FLOORPLAN" $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.odb flow/settings.tcl flow/pdn.tcl,)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sum
	$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1 || { tail -20 $(FLOW_DIR)/pdn.log; exit 1; }

$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/pdn.odb FORCE
	$(call stamp,$(FLOW_DIR)/pdn.odb flow/settings.tcl flow/scan_swap.tcl,)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.sum
	$(FLOW_ENV) $(OPENROAD) flow/scan_swap.tcl > $(FLOW_DIR)/scan.log 2>&1 || { tail -20 $(FLOW_DIR)/scan.log; exit 1; }
	@grep "^SCAN" $(FLOW_DIR)/scan.log

$(FLOW_DIR)/gplace.sum: $(FLOW_DIR)/scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/scan.odb flow/settings.tcl flow/gplace.tcl flow/scan_stitch.tcl flow/scan_domains.tcl constraints/*.sdc,)

$(FLOW_DIR)/gplace.odb: $(FLOW_DIR)/gplace.sum
	$(FLOW_ENV) $(OPENROAD) flow/gplace.tcl > $(FLOW_DIR)/gplace.log 2>&1 || { tail -20 $(FLOW_DIR)/gplace.log; exit 1; }
	@grep "^GPLACE\|^SCAN" $(FLOW_DIR)/gplace.log

$(FLOW_DIR)/place.sum: $(FLOW_DIR)/gplace.odb FORCE
	$(call stamp,$(FLOW_DIR)/gplace.odb flow/settings.tcl flow/place.tcl flow/report.tcl constraints/*.sdc,)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sum
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	@grep "^PLACE" $(FLOW_DIR)/place.log

$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$(FLOW_DIR)/place.odb flow/settings.tcl flow/cts.tcl flow/cts_balance.tcl flow/report.tcl constraints/*.sdc,)

# The lanes' scan clock balance follows the repair, in a session without
# the functional constraints.
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sum
	$(FLOW_ENV) $(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	$(FLOW_ENV) $(OPENROAD) flow/cts_balance.tcl > $(FLOW_DIR)/cts_balance.log 2>&1 || { tail -20 $(FLOW_DIR)/cts_balance.log; exit 1; }
	@grep "^CTS" $(FLOW_DIR)/cts_balance.log

$(FLOW_DIR)/route.sum: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/cts.odb flow/settings.tcl flow/route.tcl flow/report.tcl constraints/*.sdc,)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.sum
	$(FLOW_ENV) $(OPENROAD) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -20 $(FLOW_DIR)/route.log; exit 1; }
	@grep "^ROUTE" $(FLOW_DIR)/route.log

# Shift-mode hold is repaired on the global routes, within functional setup
# budgets that a first session writes, before detailed routing.
$(FLOW_DIR)/hold.sum: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,$(FLOW_DIR)/route.odb flow/settings.tcl flow/hold_budget.tcl flow/hold.tcl constraints/*.sdc,)

$(FLOW_DIR)/hold.odb: $(FLOW_DIR)/hold.sum
	$(FLOW_ENV) $(OPENROAD) flow/hold_budget.tcl > $(FLOW_DIR)/hold_budget.log 2>&1 || { tail -20 $(FLOW_DIR)/hold_budget.log; exit 1; }
	$(FLOW_ENV) $(OPENROAD) flow/hold.tcl > $(FLOW_DIR)/hold.log 2>&1 || { tail -20 $(FLOW_DIR)/hold.log; exit 1; }
	@grep "^HOLD [a-z]" $(FLOW_DIR)/hold.log | grep -v "reached:"

$(FLOW_DIR)/droute.sum: $(FLOW_DIR)/hold.odb FORCE
	$(call stamp,$(FLOW_DIR)/hold.odb flow/settings.tcl flow/droute.tcl flow/report.tcl constraints/*.sdc,)

$(FLOW_DIR)/droute.odb: $(FLOW_DIR)/droute.sum
	$(FLOW_ENV) $(OPENROAD) flow/droute.tcl > $(FLOW_DIR)/droute.log 2>&1 || { tail -20 $(FLOW_DIR)/droute.log; exit 1; }
	@grep "^DROUTE" $(FLOW_DIR)/droute.log

# A session that reads parasitics must annotate every net: a node that the
# reader takes for a cell's pin (STA-1652) leaves its net without wires.
annotated_sh = if grep -m3 "STA-1652" $(1); then echo "FLOW FAIL $(1): nets left without parasitics"; exit 1; fi
define annotated
	@$(call annotated_sh,$(1))
endef

# The ECO stage writes lists of threshold-voltage swaps, for timing, for
# the lanes' scan clock balance and for hold in both modes, each timed one
# corner a session, which the final stage applies to the routed database.
$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/droute.odb FORCE
	$(call stamp,$(FLOW_DIR)/droute.odb flow/settings.tcl flow/net_names.tcl flow/eco.tcl flow/scan_balance.tcl flow/hold_swaps.tcl constraints/*.sdc,)

$(FLOW_DIR)/eco.swaps: $(FLOW_DIR)/eco.sum
	for corner in slow fast; do \
	  $(FLOW_ENV) ECO_CORNER=$$corner $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/eco_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/eco_$$corner.log; exit 1; }; \
	  $(call annotated_sh,$(FLOW_DIR)/eco_$$corner.log); \
	done
	@grep -h "^ECO" $(FLOW_DIR)/eco_slow.log $(FLOW_DIR)/eco_fast.log
	for corner in slow fast; do \
	  $(FLOW_ENV) SCAN_BALANCE_CORNER=$$corner $(OPENROAD) flow/scan_balance.tcl > $(FLOW_DIR)/scan_balance_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/scan_balance_$$corner.log; exit 1; }; \
	  $(call annotated_sh,$(FLOW_DIR)/scan_balance_$$corner.log); \
	done
	@grep "^SCAN_BALANCE" $(FLOW_DIR)/scan_balance_fast.log
	for step in slow fast func_slow func_fast check; do \
	  $(FLOW_ENV) HOLD_SWAP_STEP=$$step $(OPENROAD) flow/hold_swaps.tcl > $(FLOW_DIR)/hold_swaps_$$step.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/hold_swaps_$$step.log; exit 1; }; \
	  $(call annotated_sh,$(FLOW_DIR)/hold_swaps_$$step.log); \
	done
	@grep -h "^HOLD_SWAP [a-z_]*: [0-9]" $(foreach step,slow fast func_slow func_fast check,$(FLOW_DIR)/hold_swaps_$(step).log)

$(FLOW_DIR)/final.sum: $(FLOW_DIR)/droute.odb $(FLOW_DIR)/eco.swaps FORCE
	$(call stamp,$(FLOW_DIR)/droute.odb $(FLOW_DIR)/eco.swaps $(FLOW_DIR)/scan_balance.swaps $(FLOW_DIR)/hold.swaps flow/settings.tcl flow/net_names.tcl flow/final.tcl flow/report.tcl constraints/*.sdc,)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sum
	$(FLOW_ENV) $(OPENROAD) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || { tail -20 $(FLOW_DIR)/final.log; exit 1; }
	$(call annotated,$(FLOW_DIR)/final.log)
	@grep "^FINAL" $(FLOW_DIR)/final.log

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The fakeram and fakeregfile macros have no layout in the kit and stay as
# empty cells.
GDS_LEFS  := $(subst $(space),$(comma),$(strip $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(ASAP7)/lef/$(macro).lef)))
GDS_CELLS := $(subst $(space),$(comma),$(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds))

$(FLOW_DIR)/gds.sum: $(FLOW_DIR)/final.def FORCE
	$(call stamp,$(FLOW_DIR)/final.def flow/gds.py,)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.sum
	klayout -zz -r flow/gds.py -rd def=$(FLOW_DIR)/final.def -rd out=$(FLOW_DIR)/final.tmp.gds -rd top=epimac \
	  -rd lyt=$(ASAP7)/KLayout/asap7.lyt -rd lefs=$(GDS_LEFS) -rd gds=$(GDS_CELLS) \
	  -rd allow_empty='(fakeram|fakeregfile).*' > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	mv $(FLOW_DIR)/final.tmp.gds $@
	@grep "^GDS" $(FLOW_DIR)/gds.log

flow-synth:     $(FLOW_DIR)/synth.v
flow-floorplan: $(FLOW_DIR)/floorplan.odb
flow-pdn:       $(FLOW_DIR)/pdn.odb
flow-scan:      $(FLOW_DIR)/scan.odb
flow-gplace:    $(FLOW_DIR)/gplace.odb
flow-place:     $(FLOW_DIR)/place.odb
flow-cts:       $(FLOW_DIR)/cts.odb
flow-route:     $(FLOW_DIR)/route.odb
flow-droute:    $(FLOW_DIR)/droute.odb
flow-hold:      $(FLOW_DIR)/hold.odb
flow-eco:       $(FLOW_DIR)/eco.swaps
flow-final:     $(FLOW_DIR)/final.odb
flow-gds:       $(FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-ir: $(FLOW_DIR)/pdn.odb
	$(FLOW_ENV) $(OPENROAD) scripts/check_ir_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_ir.log | grep -E "IR_DROP|PASS|FAIL"; \
	  exit $${PIPESTATUS[0]}

# The grid check must fail once three of four M7 pieces are gone.
check-ir-negative: $(FLOW_DIR)/pdn.odb
	$(FLOW_ENV) $(OPENROAD) tests/cases/sparse_m7.tcl > $(FLOW_DIR)/tests_sparse_m7.log 2>&1
	if $(FLOW_ENV) CHECK_DB=$(abspath $(FLOW_DIR))/tests/sparse_m7.odb $(OPENROAD) \
	     scripts/check_ir_floorplan.tcl > $(FLOW_DIR)/check_ir_negative.log 2>&1; then \
	  echo "check_ir_floorplan passed a grid without most of its M7 pieces"; exit 1; fi
	grep -q "^FAIL: drop" $(FLOW_DIR)/check_ir_negative.log
	@echo "check_ir_floorplan fails as it must on a sparse M7"

check-floorplan: $(FLOW_DIR)/gplace.odb
	$(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL|note|CHECK)" $(FLOW_DIR)/check_floorplan.log | grep -v "^ok" ; exit $$status

# The check must fail on a macro turned by 90 degrees and on M7 bands that
# hold less than a third of the tracks.
check-floorplan-negative: $(FLOW_DIR)/gplace.odb
	$(FLOW_ENV) $(OPENROAD) tests/cases/bad_macro_orientation.tcl > $(FLOW_DIR)/tests_bad_orientation.log 2>&1
	if $(FLOW_ENV) CHECK_DB=$(abspath $(FLOW_DIR))/tests/bad_macro_orientation.odb $(OPENROAD) \
	     scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_negative.log 2>&1; then \
	  echo "check_floorplan passed a macro in R90"; exit 1; fi
	grep -q "FAIL  .* orientation R90" $(FLOW_DIR)/check_floorplan_negative.log
	@echo "check_floorplan fails as it must on a macro in R90"
	$(FLOW_ENV) $(OPENROAD) tests/cases/narrow_m7_bands.tcl > $(FLOW_DIR)/tests_narrow_m7.log 2>&1
	if $(FLOW_ENV) CHECK_DB=$(abspath $(FLOW_DIR))/tests/narrow_m7_bands.odb $(OPENROAD) \
	     scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_negative_m7.log 2>&1; then \
	  echo "check_floorplan passed M7 bands short of a third"; exit 1; fi
	grep -q "FAIL  M7 reservation" $(FLOW_DIR)/check_floorplan_negative_m7.log
	@echo "check_floorplan fails as it must on M7 bands short of a third"

check-constraints: $(FLOW_DIR)/gplace.odb
	for mode in func shift; do \
	  $(FLOW_ENV) MODE=$$mode $(OPENROAD) scripts/check_constraints.tcl > $(FLOW_DIR)/check_constraints_$$mode.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/check_constraints_$$mode.log; exit 1; }; \
	  if grep -E "WARNING STA-[0-9]+\].*not found" $(FLOW_DIR)/check_constraints_$$mode.log; then exit 1; fi; \
	  grep "^CONSTRAINTS" $(FLOW_DIR)/check_constraints_$$mode.log; done

# Both read a database as it stands, the detail-placed one unless SLVT_DB
# names another, so that a check never starts the flow again.
SLVT_DB ?= $(FLOW_DIR)/place.odb

check-slvt:
	@[ -f $(SLVT_DB) ] || { echo "SLVT FAIL no database $(SLVT_DB)"; exit 1; }
	$(FLOW_ENV) CHECK_DB=$(abspath $(SLVT_DB)) $(OPENROAD) scripts/check_slvt.tcl 2>&1 | grep -E "SLVT|PASS|FAIL"; exit $${PIPESTATUS[0]}

# The check must fail on a netlist that is all SLVT.
check-slvt-negative:
	@[ -f $(SLVT_DB) ] || { echo "SLVT FAIL no database $(SLVT_DB)"; exit 1; }
	$(FLOW_ENV) SLVT_SOURCE=$(abspath $(SLVT_DB)) $(OPENROAD) tests/cases/slvt_everywhere.tcl > $(FLOW_DIR)/tests_slvt.log 2>&1
	if $(FLOW_ENV) CHECK_DB=$(abspath $(FLOW_DIR))/tests/slvt_everywhere.odb $(OPENROAD) \
	     scripts/check_slvt.tcl > $(FLOW_DIR)/check_slvt_negative.log 2>&1; then \
	  echo "check_slvt passed an all-SLVT netlist"; exit 1; fi
	@echo "check_slvt fails as it must on an all-SLVT netlist"

# ----------------------------------------------------------------------------
# CI: synthesis to global placement with its checks
# ----------------------------------------------------------------------------
ci-flow:
	$(MAKE) FLOW_DIR=build/flow-ci FLOW_THREADS=4 flow-gplace check-constraints check-floorplan \
	  check-floorplan-negative check-ir

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
PICTURE_LEFS := $(subst $(space),$(comma),$(strip $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(ASAP7)/lef/$(macro).lef)))

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb
	klayout -zz -r flow/picture.py -rd def=$(FLOW_DIR)/place.def -rd out=$(abspath $@) \
	  -rd lefs=$(PICTURE_LEFS) -rd layers=M3.OBS,LVTN.OBS,RVTN.OBS,SLVTN.OBS -rd width=800 \
	  > $(FLOW_DIR)/picture.log 2>&1

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def
	klayout -zz -r flow/picture.py -rd def=$(FLOW_DIR)/final.def -rd out=$(abspath $@) \
	  -rd lefs=$(PICTURE_LEFS) -rd layers=M3.OBS,M5,M6 -rd width=800 > $(FLOW_DIR)/picture.log 2>&1

# The placed block (cells by flavor) and the routed block (M5 and M6).
flow-picture: $(FLOW_DIR)/place.png $(FLOW_DIR)/final.png

# ----------------------------------------------------------------------------
# Clock arrival, one corner a session
# ----------------------------------------------------------------------------
LATENCY_STAGE ?= cts

flow-latency: $(FLOW_DIR)/$(LATENCY_STAGE).odb
	for corner in slow fast; do \
	  $(FLOW_ENV) STAGE=$(LATENCY_STAGE) CORNER=$$corner $(OPENROAD) flow/latency.tcl \
	    > $(FLOW_DIR)/$(LATENCY_STAGE).latency_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$(LATENCY_STAGE).latency_$$corner.log; exit 1; }; \
	  cat $(FLOW_DIR)/$(LATENCY_STAGE).latency_$$corner.rpt; done
