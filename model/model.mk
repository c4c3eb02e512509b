# ============================================================================
# model.mk    Murphi models of the write queue
# ============================================================================

MODEL_SRC      := model
MODEL_OUT      := build/model
MODEL_NAMES    := queue_messages queue_pipeline queue_rate
MODEL_THREADS  ?= 4
MODEL_SECONDS  ?= 300

RUMUR          ?= rumur
MODEL_CC       ?= cc
MODEL_CFLAGS   := -O2 -mcx16 -pthread

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_OUT)/%.c) $(MODEL_NAMES:%=$(MODEL_OUT)/%.verifier)

model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.pass)

$(MODEL_OUT):
	mkdir -p $@

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m | $(MODEL_OUT)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A run past the time limit fails like an error found
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	rm -f $@
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_OUT)/$*.log 2>&1 || \
	  { tail -n 30 $(MODEL_OUT)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	grep -E 'states,|cover' $(MODEL_OUT)/$*.log | tee $@
