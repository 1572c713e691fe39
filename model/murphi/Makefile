MODELS := xqe_messages xqe_sequencer
PROPOSED := FIX_READ_DEPTH FIX_FIRST_SETUP FIX_SETUP_SLOT FIX_EXCHANGE_REUSE

RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300
FIXES ?=
BUILD ?= $(abspath ../../build/model)

.PHONY: model model-proposed

model:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@status=0; \
	for name in $(MODELS); do \
	  cp $$name.m $(BUILD)/$$name.m || exit 1; \
	  for fix in $(FIXES); do \
	    grep -q "^  $$fix: false;" $(BUILD)/$$name.m || { echo "model: $$name has no switch $$fix"; exit 1; }; \
	    sed -i "s/^  $$fix: false;/  $$fix: true;/" $(BUILD)/$$name.m; \
	  done; \
	  $(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --colour off \
	    $(BUILD)/$$name.m --output $(BUILD)/$$name.c || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 0 ] && grep -q "No error found" $(BUILD)/$$name.log; then \
	    echo "$$name: pass, $$(grep -o '[0-9]* states' $(BUILD)/$$name.log | tail -1)"; \
	  elif [ $$result -eq 124 ]; then \
	    echo "$$name: FAIL, not finished in $(TIME_LIMIT) s"; \
	    status=1; \
	  else \
	    echo "$$name: FAIL, see $(BUILD)/$$name.log"; \
	    sed -n -e '/error trace for the error/{n;n;p}' -e '/property .* violated/p' $(BUILD)/$$name.log | head -1; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

model-proposed:
	@$(MAKE) --no-print-directory model FIXES="$(PROPOSED)"
