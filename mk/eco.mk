# ============================================================================
# eco.mk : release 1.1 ECO on the released routed block
# ============================================================================

ECO_DIR      ?= build/flow-eco
ECO_START    := $(FLOW_DIR)/final.odb
ECO_START_SPEF := $(FLOW_DIR)/final.spef
ECO_ENV       = FLOW_DIR=$(abspath $(ECO_DIR)) FLOW_THREADS=$(FLOW_THREADS) ECO_DIR=$(abspath $(ECO_DIR))
ECO_SESSIONS := func_slow func_fast shift_slow shift_fast

.PHONY: flow-eco-start flow-eco-edit flow-eco-route flow-eco-final flow-eco-gds flow-eco-picture \
        eco-compare eco-compare-negative

# The ECO's folder reads the released block's Liberty copies.
$(ECO_DIR)/lib: | $(FLOW_DIR)/lib/.unpacked
	@mkdir -p $(ECO_DIR)
	ln -sfn $(abspath $(FLOW_DIR))/lib $@

# $(call eco_timing,TAG,DATABASE,SPEF) times each mode and corner in a session of its own.
define eco_timing
	for session in $(ECO_SESSIONS); do \
	  $(ECO_ENV) ECO_TAG=$(1) ECO_DB=$(abspath $(2)) ECO_SPEF=$(abspath $(3)) \
	    ECO_MODE=$${session%_*} ECO_CORNER=$${session#*_} \
	    $(OPENROAD) flow/eco_timing.tcl > $(ECO_DIR)/$(1)_$$session.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/$(1)_$$session.log; exit 1; }; \
	  $(call annotated_sh,$(ECO_DIR)/$(1)_$$session.log); \
	done
	@grep -h "^ECO_TIMING" $(foreach session,$(ECO_SESSIONS),$(ECO_DIR)/$(1)_$(session).log)
endef

# ----------------------------------------------------------------------------
# Start: hold endpoints of the released block
# ----------------------------------------------------------------------------
$(ECO_DIR)/start.sum: $(ECO_START) FORCE | $(ECO_DIR)/lib
	$(call stamp,$(ECO_START) $(ECO_START_SPEF) flow/settings.tcl flow/eco_timing.tcl constraints/*.sdc,)

$(ECO_DIR)/start.timing: $(ECO_DIR)/start.sum
	$(call eco_timing,start,$(ECO_START),$(ECO_START_SPEF))
	@sha256sum $(FLOW_DIR)/droute.odb $(ECO_START) | sed 's|  .*/| |' > $@

# ----------------------------------------------------------------------------
# Edit: delay cells, spare clusters, placement and fill
# ----------------------------------------------------------------------------
$(ECO_DIR)/edit.sum: $(ECO_DIR)/start.timing FORCE
	$(call stamp,$(ECO_DIR)/start.timing $(ECO_DIR)/start.hold_*.txt flow/eco_edit.tcl,)

$(ECO_DIR)/edit.def: $(ECO_DIR)/edit.sum
	$(ECO_ENV) ECO_START=$(abspath $(ECO_START)) ECO_SPEF=$(abspath $(ECO_START_SPEF)) \
	  $(OPENROAD) flow/eco_edit.tcl > $(ECO_DIR)/edit.log 2>&1 || { tail -20 $(ECO_DIR)/edit.log; exit 1; }
	@grep "^ECO_EDIT" $(ECO_DIR)/edit.log

# ----------------------------------------------------------------------------
# Route: the changed nets alone, every other wire held
# ----------------------------------------------------------------------------
$(ECO_DIR)/route.sum: $(ECO_DIR)/edit.def FORCE
	$(call stamp,$(ECO_DIR)/edit.def $(ECO_DIR)/changed_nets.txt flow/eco_route.py flow/eco_splice.py flow/eco_check.tcl,)

# Up to four rounds: the first two stop after four router iterations. A
# round whose scratch route is clean is spliced and checked again on the
# whole block (flow/eco_check.tcl). Each later round also routes the held
# signal nets that the violations left by the round before name. The
# router's own process is the one that the kernel ends first if memory
# runs short.
ECO_ROUTE_RUN = $(ECO_ENV) sh -c 'echo 1000 > /proc/self/oom_score_adj; exec openroad -python -exit -threads $(FLOW_THREADS) flow/eco_route.py'
ECO_ROUNDS   := 1 2 3 4

$(ECO_DIR)/eco.def: $(ECO_DIR)/route.sum
	rm -f $(ECO_DIR)/route_release.txt $@
	@for round in $(ECO_ROUNDS); do \
	  iterations=$$([ $$round -lt 3 ] && echo 4); \
	  ECO_ROUTE_ITERATIONS=$$iterations ECO_RELEASE=$(abspath $(ECO_DIR))/route_release.txt \
	    $(ECO_ROUTE_RUN) > $(ECO_DIR)/route_$$round.log 2>&1; status=$$?; \
	  grep "^ECO_ROUTE" $(ECO_DIR)/route_$$round.log | sed "s/^/round $$round: /"; \
	  if [ $$status -ne 0 ] && [ $$status -ne 3 ]; then tail -5 $(ECO_DIR)/route_$$round.log; exit 1; fi; \
	  cp $(ECO_DIR)/route_offenders.txt $(ECO_DIR)/route_release.txt; \
	  if [ $$status -eq 0 ]; then \
	    python3 flow/eco_splice.py $(ECO_DIR)/edit.def $(ECO_DIR)/route_scratch.def $(ECO_DIR)/routed_nets.txt \
	      $(ECO_DIR)/eco_$$round.def || exit 1; \
	    $(ECO_ENV) ECO_CHECK_DEF=$(abspath $(ECO_DIR))/eco_$$round.def \
	      $(OPENROAD) flow/eco_check.tcl > $(ECO_DIR)/check_$$round.log 2>&1; status=$$?; \
	    grep "^ECO_CHECK" $(ECO_DIR)/check_$$round.log | sed "s/^/round $$round: /"; \
	    if [ $$status -eq 0 ]; then mv $(ECO_DIR)/eco_$$round.def $@; break; fi; \
	    if [ $$status -ne 3 ]; then tail -5 $(ECO_DIR)/check_$$round.log; exit 1; fi; \
	    cat $(ECO_DIR)/check_offenders.txt >> $(ECO_DIR)/route_release.txt; \
	  fi; \
	done; \
	[ -f $@ ] || { echo "ECO route not clean after $(words $(ECO_ROUNDS)) rounds"; exit 1; }

# ----------------------------------------------------------------------------
# Final: the ECO's block, its comparison with the start and its timing
# ----------------------------------------------------------------------------
$(ECO_DIR)/final.sum: $(ECO_DIR)/eco.def FORCE
	$(call stamp,$(ECO_DIR)/eco.def $(ECO_DIR)/edit.odb $(ECO_DIR)/routed_nets.txt flow/eco_final.tcl flow/eco_compare.py flow/eco_timing.tcl constraints/*.sdc,)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sum
	$(ECO_ENV) $(OPENROAD) flow/eco_final.tcl > $(ECO_DIR)/final.log 2>&1 || { tail -20 $(ECO_DIR)/final.log; exit 1; }
	@grep "^ECO_FINAL" $(ECO_DIR)/final.log
	ECO_START=$(abspath $(ECO_START)) ECO_RESULT=$(abspath $(ECO_DIR))/final.odb \
	  ECO_CHANGED=$(abspath $(ECO_DIR))/changed_nets.txt ECO_ROUTED=$(abspath $(ECO_DIR))/routed_nets.txt \
	  ECO_REPORT=$(abspath $(ECO_DIR))/compare.rpt \
	  openroad -python -exit flow/eco_compare.py > $(ECO_DIR)/compare.log 2>&1; status=$$?; \
	  grep "^ECO_COMPARE" $(ECO_DIR)/compare.log; exit $$status
	$(call eco_timing,result,$(ECO_DIR)/final.odb,$(ECO_DIR)/final.spef)

$(ECO_DIR)/final.def: $(ECO_DIR)/final.odb ;

# The comparison must fail on the ECO's block with one start cell moved.
eco-compare-negative: $(ECO_DIR)/final.odb
	$(ECO_ENV) openroad -python -exit tests/cases/eco_moved_cell.py > $(ECO_DIR)/tests_moved_cell.log 2>&1
	@if ECO_START=$(abspath $(ECO_START)) ECO_RESULT=$(abspath $(ECO_DIR))/tests/moved_cell.odb \
	     ECO_CHANGED=$(abspath $(ECO_DIR))/changed_nets.txt ECO_ROUTED=$(abspath $(ECO_DIR))/routed_nets.txt \
	     openroad -python -exit flow/eco_compare.py \
	     > $(ECO_DIR)/compare_negative.log 2>&1; then \
	  echo "eco_compare passed a block with a moved cell"; exit 1; fi
	@grep -q "^ECO_COMPARE moved: " $(ECO_DIR)/compare_negative.log
	@echo "eco_compare fails as it must on a moved cell"

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------
$(ECO_DIR)/gds.sum: $(ECO_DIR)/final.def FORCE
	$(call stamp,$(ECO_DIR)/final.def flow/gds.py,)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.sum
	klayout -zz -r flow/gds.py -rd def=$(ECO_DIR)/final.def -rd out=$(ECO_DIR)/final.tmp.gds -rd top=epimac \
	  -rd lyt=$(ASAP7)/KLayout/asap7.lyt -rd lefs=$(GDS_LEFS) -rd gds=$(GDS_CELLS) \
	  -rd allow_empty='(fakeram|fakeregfile).*' > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	mv $(ECO_DIR)/final.tmp.gds $@
	@grep "^GDS" $(ECO_DIR)/gds.log

$(ECO_DIR)/final.png: $(ECO_DIR)/final.def
	klayout -zz -r flow/picture.py -rd def=$(ECO_DIR)/final.def -rd out=$(abspath $@) \
	  -rd lefs=$(PICTURE_LEFS) -rd layers=M3.OBS,M5,M6 -rd width=800 > $(ECO_DIR)/picture.log 2>&1

# The spare cells over the macros and the cell outlines.
$(ECO_DIR)/spares.png: $(ECO_DIR)/final.def
	awk '!/^#/ { print $$5, $$6 }' $(ECO_DIR)/spares.txt > $(ECO_DIR)/spares.marks
	klayout -zz -r flow/picture.py -rd def=$(ECO_DIR)/final.def -rd out=$(abspath $@) \
	  -rd lefs=$(PICTURE_LEFS) -rd layers=M3.OBS -rd marks=$(ECO_DIR)/spares.marks -rd width=800 \
	  > $(ECO_DIR)/picture_spares.log 2>&1

flow-eco-start:   $(ECO_DIR)/start.timing
flow-eco-edit:    $(ECO_DIR)/edit.def
flow-eco-route:   $(ECO_DIR)/eco.def
flow-eco-final:   $(ECO_DIR)/final.odb
flow-eco-gds:     $(ECO_DIR)/final.gds
flow-eco-picture: $(ECO_DIR)/final.png $(ECO_DIR)/spares.png
eco-compare:      $(ECO_DIR)/final.odb
