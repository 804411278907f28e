# ============================================================================
# model.mk : protocol model checks and reference model self-test
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_LIMIT   := 300
MODEL_CC      := cc -O2 -mcx16

# Rules as first written. Each switch is set to false in a copy of its
# model, and the check must then stop on the error given here.
link_CRC8_CHECKED_error             := invariant "credit never above the far buffers" failed
link_RESTART_TAGS_error             := invariant "credit never above the far buffers" failed
link_BUFFER_NAK_error               := frame sent without a fabric buffer
link_SKIP_RETRIED_error             := frame delivered out of order
link_IDLE_CLOSES_error              := property "link can drain" violated
link_FRESH_INIT_RESTARTS_error      := property "link can drain" violated
link_STALE_ECHO_RETAGS_error        := invariant "credit never above the far buffers" failed
link_CREDIT_COPIES_error            := invariant "credit never above the far buffers" failed
link_START_STALES_COPY_error        := invariant "credit never above the far buffers" failed
replay_APPEND_AFTER_WRITE_error     := table entry read before it was written
replay_FREE_WAITS_FOR_FRAMER_error  := the framer reads only a queued descriptor

LINK_SWITCHES   := CRC8_CHECKED RESTART_TAGS BUFFER_NAK SKIP_RETRIED IDLE_CLOSES \
                   FRESH_INIT_RESTARTS STALE_ECHO_RETAGS CREDIT_COPIES \
                   START_STALES_COPY
REPLAY_SWITCHES := APPEND_AFTER_WRITE FREE_WAITS_FOR_FRAMER

MODEL_BREAKS := $(foreach s,$(LINK_SWITCHES),model-break-link-$(s)) \
                $(foreach s,$(REPLAY_SWITCHES),model-break-replay-$(s))

.PHONY: model model-link model-replay model-reference $(MODEL_BREAKS)

model: model-link model-replay $(MODEL_BREAKS) model-reference

$(MODEL_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Models as specified: every check holds
# ----------------------------------------------------------------------------

model-link model-replay: model-%: | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$*.c model/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states, ' $(MODEL_BUILD)/$*.log

# ----------------------------------------------------------------------------
# Rules as first written: each check must fail
# ----------------------------------------------------------------------------

# $(1) model, $(2) switch
define model_break
model-break-$(1)-$(2): | $(MODEL_BUILD)
	sed 's/^\(  $(2) *:\) true;/\1 false;/' model/$(1).m > $(MODEL_BUILD)/$(1)-$(2).m
	grep -q '^  $(2) *: false;' $(MODEL_BUILD)/$(1)-$(2).m
	rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$(1)-$(2).c $(MODEL_BUILD)/$(1)-$(2).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1)-$(2) $(MODEL_BUILD)/$(1)-$(2).c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1)-$(2) > $(MODEL_BUILD)/$(1)-$(2).log 2>&1; \
	  test $$$$? -eq 1
	grep -q '$($(1)_$(2)_error)' $(MODEL_BUILD)/$(1)-$(2).log
endef

$(foreach s,$(LINK_SWITCHES),$(eval $(call model_break,link,$(s))))
$(foreach s,$(REPLAY_SWITCHES),$(eval $(call model_break,replay,$(s))))

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-reference:
	python3 model/epimac_ref.py selftest
	python3 model/epimac_ref.py bound --config tests/cases/workload_gate.json
	python3 model/epimac_ref.py bound --config tests/cases/window_edge_gate4.json
	python3 model/epimac_ref.py bound --config tests/cases/bound_lower_top7.json
	python3 model/epimac_ref.py bound --config tests/cases/bound_lower_top9.json
	python3 model/epimac_ref.py bound --config tests/cases/bound_express_lower.json
	python3 model/epimac_ref.py bound --config tests/cases/bound_express_lower8.json
	! python3 model/epimac_ref.py bound --config tests/cases/gate_too_short.json
