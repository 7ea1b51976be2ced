RUMUR ?= rumur
CC ?= cc
THREADS ?= 8
TIME_LIMIT ?= 300
BUILD ?= $(abspath $(CURDIR)/../build/murphi)
SEARCH_SEES_G ?= true

MODELS := psb_messages psb_pipeline

deadlock_psb_messages := stuck
deadlock_psb_pipeline := stuttering

.PHONY: model tools $(MODELS)

model: $(MODELS)

tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "C compiler $(CC) not found"; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "timeout not found"; exit 1; }

# the search option is set on a copy, so that the model file keeps the rule as specified
$(MODELS): %: %.m | tools
	@mkdir -p $(BUILD)
	sed 's/^  SEARCH_SEES_G: .*;/  SEARCH_SEES_G: $(SEARCH_SEES_G);/' $< > $(BUILD)/$*.m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --deadlock-detection $(deadlock_$*) \
	  --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@cd $(BUILD) && { timeout $(TIME_LIMIT) ./$* > $*.log 2>&1; echo $$? > $*.status; }
	@status=$$(cat $(BUILD)/$*.status); \
	grep -h "rules fired in" $(BUILD)/$*.log | tail -n 1; \
	if [ "$$status" = 124 ]; then \
	  echo "$*: ran past $(TIME_LIMIT) s, cut the model down"; exit 1; \
	fi; \
	if [ "$$status" != 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -h -A2 "error trace for" $(BUILD)/$*.log | tail -n 1; \
	  grep -h "not hit" $(BUILD)/$*.log; \
	  echo "$*: FAILED, trace in $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: passed"
