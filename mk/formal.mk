# ============================================================================
# formal.mk : equivalence proofs of surviving mutants
# ============================================================================

FORMAL_DIR     := build/formal
FORMAL_MUTANTS := $(FORMAL_DIR)/mutants
FORMAL_LIMIT   := 1200
FORMAL_SBY     := timeout $(FORMAL_LIMIT) sby -f

# Proof tasks as file:task, each of which must close. The three tasks of
# mutant 33 make one proof: transmit_33:walk and transmit_33:count prove
# the backlog held at zero or more on the original with its framer, and
# scheduler_33:backlog_given proves the ports equal given that backlog.
# transmit_107:reach shows the mutant's head apart and class 2 picked
# after it, so the proof is seen not to exclude the mutant's effect.
FORMAL_PROOFS := transmit_107:proof transmit_107:reach transmit_33:walk transmit_33:count \
                 scheduler_33:backlog_given

# Tasks that must fail on a fault put in on purpose
FORMAL_NEGATIVE := transmit_107:broken:head_apart transmit_33:walk_broken:queue_owed \
                   transmit_33:count_broken:pending_owed queue_26:broken:order

# Tasks that did not close within FORMAL_LIMIT, kept to be run again
FORMAL_UNDECIDED := transmit_33:proof queue_26:proof

.PHONY: formal formal-caught formal-negative formal-undecided formal-unconstrained formal-given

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
formal: $(FORMAL_SOURCES) formal-caught formal-negative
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

# Each negative task must fail, on the assertion named after its task
formal-negative: $(FORMAL_SOURCES)
	@failed=""; \
	for entry in $(FORMAL_NEGATIVE); do \
	  file=$${entry%%:*}; rest=$${entry#*:}; task=$${rest%%:*}; name=$${rest#*:}; \
	  $(FORMAL_SBY) --prefix $(FORMAL_DIR)/$$file formal/$$file.sby $$task > $(FORMAL_DIR)/$$file.$$task.log 2>&1; \
	  if grep -q "DONE (FAIL" $(FORMAL_DIR)/$$file.$$task.log \
	     && grep -q "failed assertion [a-z_0-9]*\.$$name " $(FORMAL_DIR)/$$file.$$task.log; then \
	    echo "$$file $$task: fails on $$name, as it must"; \
	  else \
	    echo "$$file $$task: no failure on $$name"; failed="$$failed $$file:$$task"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FORMAL NEGATIVE FAIL:$$failed"; exit 1; fi

# Proofs that stay undecided. The target fails while any of them does.
formal-undecided: $(FORMAL_SOURCES)
	@failed=""; \
	for entry in $(FORMAL_UNDECIDED); do \
	  file=$${entry%%:*}; task=$${entry##*:}; \
	  $(FORMAL_SBY) --prefix $(FORMAL_DIR)/$$file formal/$$file.sby $$task > $(FORMAL_DIR)/$$file.$$task.log 2>&1; \
	  grep -q "DONE (PASS" $(FORMAL_DIR)/$$file.$$task.log || failed="$$failed $$file:$$task"; \
	  echo "$$file $$task: $$(grep -o 'DONE ([A-Z]*' $(FORMAL_DIR)/$$file.$$task.log || echo 'no result')"; \
	done; \
	if [ -n "$$failed" ]; then echo "FORMAL UNDECIDED:$$failed"; exit 1; fi

# The same miters with free inputs and the port comparison alone. They are
# expected to fail, and show what the environment has to exclude.
formal-unconstrained: $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_DIR)/unconstrained
	@for file in queue_107 queue_26 scheduler_33; do \
	  $(FORMAL_SBY) --prefix $(FORMAL_DIR)/unconstrained/$$file formal/$$file.sby unconstrained \
	    > $(FORMAL_DIR)/$$file.unconstrained.log 2>&1; \
	  echo "$$file unconstrained: $$(grep -o 'DONE ([A-Z]*' $(FORMAL_DIR)/$$file.unconstrained.log || echo 'no result')"; \
	done

# The earlier proofs that rest on an assumption or fail without one:
# mutant 107 given that an empty class gets no free, and gate_scheduler
# alone with its backlog asserted, which fails at step 1.
formal-given: $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_DIR)/given
	@for entry in queue_107:proof scheduler_33:proof; do \
	  file=$${entry%%:*}; task=$${entry##*:}; \
	  $(FORMAL_SBY) --prefix $(FORMAL_DIR)/given/$$file formal/$$file.sby $$task \
	    > $(FORMAL_DIR)/given/$$file.$$task.log 2>&1; \
	  echo "$$file $$task: $$(grep -o 'DONE ([A-Z]*' $(FORMAL_DIR)/given/$$file.$$task.log || echo 'no result')"; \
	done
