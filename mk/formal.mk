# ============================================================================
# formal.mk : equivalence proofs of surviving mutants
# ============================================================================

FORMAL_DIR     := build/formal
FORMAL_MUTANTS := $(FORMAL_DIR)/mutants
FORMAL_LIMIT   := 1200
FORMAL_SBY     := timeout $(FORMAL_LIMIT) sby -f

# Proof tasks as file:task, each of which must close. queue_107:reach
# reaches the mutant's effect under the proof's assumption, so that the
# assumption is seen not to exclude it.
FORMAL_PROOFS := queue_107:proof queue_107:reach queue_26:proof scheduler_33:proof

.PHONY: formal formal-caught formal-unconstrained formal-given

$(FORMAL_MUTANTS)/queue_manager_%.sv: rtl/queue_manager.sv formal/mutate.py
	python3 formal/mutate.py $* $@

$(FORMAL_MUTANTS)/gate_scheduler_%.sv: rtl/gate_scheduler.sv formal/mutate.py
	python3 formal/mutate.py $* $@

FORMAL_SOURCES := $(FORMAL_MUTANTS)/queue_manager_107.sv $(FORMAL_MUTANTS)/queue_manager_26.sv \
                  $(FORMAL_MUTANTS)/gate_scheduler_33.sv $(FORMAL_MUTANTS)/gate_scheduler_1.sv

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Each proof runs alone, since k-induction already takes two solver
# processes. A time-out or an error counts as a proof that did not close.
formal: $(FORMAL_SOURCES) formal-caught
	@failed=""; \
	for entry in $(FORMAL_PROOFS); do \
	  file=$${entry%%:*}; task=$${entry##*:}; \
	  $(FORMAL_SBY) --prefix $(FORMAL_DIR)/$$file formal/$$file.sby $$task > $(FORMAL_DIR)/$$file.$$task.log 2>&1; \
	  grep -q "DONE (PASS" $(FORMAL_DIR)/$$file.$$task.log || failed="$$failed $$file:$$task"; \
	  echo "$$file $$task: $$(grep -o 'DONE ([A-Z]*' $(FORMAL_DIR)/$$file.$$task.log || echo 'no result')"; \
	done; \
	if [ -n "$$failed" ]; then echo "FORMAL FAIL:$$failed"; exit 1; fi; \
	echo "FORMAL PASS"

# Mutant 1, which the bench catches, must give a difference at the ports
formal-caught: $(FORMAL_MUTANTS)/gate_scheduler_1.sv
	@mkdir -p $(FORMAL_DIR)/caught
	$(FORMAL_SBY) --prefix $(FORMAL_DIR)/caught/scheduler_33 formal/scheduler_33.sby caught \
	  > $(FORMAL_DIR)/caught.log 2>&1 || true
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/caught.log \
	  && grep -q "failed assertion scheduler_miter_33.ports_equal" $(FORMAL_DIR)/caught.log \
	  && echo "formal-caught: mutant 1 differs at the ports, as it must" \
	  || { echo "formal-caught FAIL: no difference found for mutant 1"; exit 1; }

# The same miters with free inputs and the port comparison alone. They are
# expected to fail, and show what the environment has to exclude.
formal-unconstrained: $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_DIR)/unconstrained
	@for file in queue_107 queue_26 scheduler_33; do \
	  $(FORMAL_SBY) --prefix $(FORMAL_DIR)/unconstrained/$$file formal/$$file.sby unconstrained \
	    > $(FORMAL_DIR)/$$file.unconstrained.log 2>&1; \
	  echo "$$file unconstrained: $$(grep -o 'DONE ([A-Z]*' $(FORMAL_DIR)/$$file.unconstrained.log || echo 'no result')"; \
	done

# Mutant 33 with the backlog held at zero or above as an assumption. It
# shows that this one invariant is all the proof lacks.
formal-given: $(FORMAL_MUTANTS)/gate_scheduler_33.sv
	@mkdir -p $(FORMAL_DIR)/given
	$(FORMAL_SBY) --prefix $(FORMAL_DIR)/given/scheduler_33 formal/scheduler_33.sby backlog_given \
	  > $(FORMAL_DIR)/scheduler_33.backlog_given.log 2>&1 \
	  && echo "scheduler_33 backlog_given: PASS" \
	  || { echo "scheduler_33 backlog_given: FAIL"; exit 1; }
