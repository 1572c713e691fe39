# Hold buffers of a routed layout by endpoint class and by stage, and the
# flow's hold slack of every endpoint against sign-off's. They read the
# stage databases of BUILD as they are and rebuild no stage.

HOLD_DIR ?= $(BUILD)/hold
HOLD_THREADS ?= 4
HOLD_STAGE ?= 5_3_shift
HOLD_EARLIER ?= 3_3_repair 4_1_cts 4_2_timing 4_3_shift 5_1_grt 5_2_route
HOLD_SIGNOFF ?= $(SIGNOFF_OUT)/timing
HOLD_FILES := $(HOLD_DIR)/$(HOLD_STAGE).netlist.tsv $(HOLD_DIR)/$(HOLD_STAGE).hold.tsv

.PHONY: hold-report hold-correlation hold-cause

# A failed session leaves no output behind, so that no table reads a part.
$(HOLD_FILES) &: $(BUILD)/$(HOLD_STAGE).odb flow/hold_report.tcl flow/settings.tcl flow/common.tcl $(SDC_FILES)
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_FILES)
	@echo "hold: flow/hold_report.tcl on $(BUILD)/$(HOLD_STAGE).odb, log in $(HOLD_DIR)/hold_report.log"
	@if ! HOLD_DIR=$(HOLD_DIR) HOLD_STAGE=$(HOLD_STAGE) HOLD_THREADS=$(HOLD_THREADS) $(PNR) flow/hold_report.tcl > $(HOLD_DIR)/hold_report.log 2>&1; then \
	  tail -20 $(HOLD_DIR)/hold_report.log; rm -f $(HOLD_FILES); exit 1; \
	fi

# a CSV with columns class and budget, which fails the report on a class over it
HOLD_BUDGET ?=

hold-report: $(HOLD_FILES)
	python3 scripts/hold_buffers.py --netlist $(HOLD_DIR)/$(HOLD_STAGE).netlist.tsv --slacks $(HOLD_DIR)/$(HOLD_STAGE).hold.tsv \
	  $(foreach stage,$(HOLD_EARLIER),--stage $(stage)=$(BUILD)/$(stage).def) --final $(HOLD_STAGE) \
	  --buffers $(HOLD_DIR)/hold_buffers.tsv --table $(HOLD_DIR)/hold_buffers.rst $(if $(HOLD_BUDGET),--budget $(HOLD_BUDGET))

hold-correlation: hold-report
	python3 scripts/hold_correlation.py --netlist $(HOLD_DIR)/$(HOLD_STAGE).netlist.tsv --slacks $(HOLD_DIR)/$(HOLD_STAGE).hold.tsv \
	  --signoff $(HOLD_SIGNOFF) --out $(HOLD_DIR)/hold_correlation.rst

# One view of a stage for the cause of hold repair: CAUSE_STAGE, CAUSE_WIRES
# (placement, route, global_routing or extraction) and CAUSE_LABEL, with
# CAUSE_REPAIRS and CAUSE_CLOCK_SPEF if wanted. scripts/hold_cause.py sets
# two views side by side.
CAUSE_DIR ?= $(BUILD)/cause
export CAUSE_DIR

hold-cause:
	@test -n "$(CAUSE_STAGE)" -a -n "$(CAUSE_WIRES)" -a -n "$(CAUSE_LABEL)" || { echo "hold-cause: CAUSE_STAGE, CAUSE_WIRES and CAUSE_LABEL are needed"; exit 1; }
	@mkdir -p $(CAUSE_DIR)
	@echo "hold: flow/hold_cause.tcl on $(BUILD)/$(CAUSE_STAGE).odb, log in $(CAUSE_DIR)/$(CAUSE_LABEL).log"
	@if ! CAUSE_STAGE=$(CAUSE_STAGE) CAUSE_WIRES=$(CAUSE_WIRES) CAUSE_LABEL=$(CAUSE_LABEL) $(PNR) flow/hold_cause.tcl > $(CAUSE_DIR)/$(CAUSE_LABEL).log 2>&1; then \
	  tail -20 $(CAUSE_DIR)/$(CAUSE_LABEL).log; rm -f $(CAUSE_DIR)/$(CAUSE_LABEL).tsv; exit 1; \
	fi
