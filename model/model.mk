# Murphi protocol models, checked by rumur outside CI

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16
MODELS        := return_link slot_pipeline
MODEL_LIMIT   ?= 300

# FAULT=NAME turns on the constant FAULT_NAME in a copy of one model, and the run then
# passes only if the checker finds an error
FAULT ?=
MODEL_TAG     := $(if $(FAULT),_$(FAULT))

RUMUR         ?= rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --colour off --counterexample-trace diff --pack-state off

.PHONY: model model-tools $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: no C compiler ($(MODEL_CC))" >&2; exit 1; }

# The return link runs free, so a state with no enabled rule is a deadlock. The slot pipeline
# is clocked and always has a next cycle, so its deadlock check is the liveness property.
DEADLOCK_return_link   := stuck
DEADLOCK_slot_pipeline := off

$(addprefix model-,$(MODELS)): model-%: model-tools
	@mkdir -p $(MODEL_DIR)
	@if [ -n "$(FAULT)" ] && ! grep -q "^  FAULT_$(FAULT):" model/$*.m; then \
	  echo "model: $* has no FAULT_$(FAULT)" >&2; exit 1; fi
	sed -e 's/^\(  FAULT_$(FAULT): \)false;/\1true;/' model/$*.m > $(MODEL_DIR)/$*$(MODEL_TAG).m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$*) \
	  --output $(MODEL_DIR)/$*$(MODEL_TAG).c $(MODEL_DIR)/$*$(MODEL_TAG).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$*$(MODEL_TAG) $(MODEL_DIR)/$*$(MODEL_TAG).c -lpthread
	@{ time -p timeout $(MODEL_LIMIT) $(MODEL_DIR)/$*$(MODEL_TAG) ; } > $(MODEL_DIR)/$*$(MODEL_TAG).log 2>&1; \
	status=$$?; \
	tail -n 14 $(MODEL_DIR)/$*$(MODEL_TAG).log; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_LIMIT) s and must be cut down" >&2; exit 1; fi; \
	if [ -z "$(FAULT)" ]; then exit $$status; fi; \
	if [ $$status -eq 0 ]; then echo "model: $* with FAULT_$(FAULT) passed, so its checks miss the fault" >&2; exit 1; fi; \
	echo "model: $* with FAULT_$(FAULT) fails as it should, trace in $(MODEL_DIR)/$*$(MODEL_TAG).log"
