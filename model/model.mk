# Murphi models of the link message protocol and the tracker pipeline

MODEL_DIR := model
MODEL_BUILD := build/model
MODELS := messages pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR ?= rumur
MODEL_CC ?= cc

MESSAGES_FAULTS := 1 2 3 4 5 6
PIPELINE_FAULTS := 1 2 3 4 5 6 7

MODEL_SOURCES := $(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODELS)))
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODELS))
MODEL_RUNS := $(addprefix model-,$(MODELS))

.PHONY: model model-faults model-tool $(MODEL_RUNS)

model: $(MODEL_RUNS)

# rumur comes from the distribution's package
model-tool:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v $(RUMUR) >/dev/null

$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier exits nonzero on an error, a failed cover or a deadlock, and
# timeout stops it with status 124 at the limit.
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	@echo "model $*: checking, limit $(MODEL_TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "^\s+cover " $(MODEL_BUILD)/$*.log | sed 's/^\s*/  /'; \
	sed -n '/^Status:/,$$p' $(MODEL_BUILD)/$*.log | grep -v "^=*$$"; \
	echo "model $*: exit $$status after $$((end - start)) s, log $(MODEL_BUILD)/$*.log"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then sed -n '/error trace for the error/,/End of the error trace/p' $(MODEL_BUILD)/$*.log | grep -E "^Rule|^Startstate|failed|deadlock|undefined value|^\s+cover"; grep -E "not hit" $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; fi; \
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model $*: FAIL, no result in the log"; exit 1; }; \
	echo "model $*: PASS"

# Each fault run plants one known bug and must end in an error trace.
model-faults: model-tool
	@mkdir -p $(MODEL_BUILD)/faults
	@failed=0; \
	for run in $(foreach f,$(MESSAGES_FAULTS),messages:$(f)) $(foreach f,$(PIPELINE_FAULTS),pipeline:$(f)); do \
	  model=$${run%:*}; fault=$${run#*:}; name=$(MODEL_BUILD)/faults/$$model-$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $(MODEL_DIR)/$$model.m > $$name.m; \
	  grep -q "^  FAULT: $$fault;" $$name.m || { echo "$$model fault $$fault: FAIL, no FAULT constant"; failed=1; continue; }; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$name.c $$name.m && \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$name $$name.c -lpthread || { echo "$$model fault $$fault: FAIL, no verifier"; failed=1; continue; }; \
	  timeout $(MODEL_TIME_LIMIT) $$name > $$name.log 2>&1; status=$$?; \
	  found=$$( { sed -n '/error trace for the error/{n;n;p;q}' $$name.log; grep -m1 "not hit" $$name.log; } | head -1 | sed 's/^\s*//'); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "error(s) found" $$name.log; then \
	    echo "$$model fault $$fault: caught: $$found"; \
	  else \
	    echo "$$model fault $$fault: FAIL, not caught (exit $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
