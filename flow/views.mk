.PHONY: views views-check views-timing views-lef views-sdc views-update signoff-views

VIEWS_DIR ?= $(BUILD)/views
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_THREADS ?= 2
VIEWS_NOTES ?= doc/integration.rst
VIEWS_SDC = $(filter-out constraints/fcib_tx.sdc,$(wildcard constraints/*.sdc)) $(GRADE_SDC_FILES)
VIEWS_INPUTS = $(BUILD)/6_final.odb flow/views.tcl flow/harness_ports.tcl $(FLOW_COMMON) $(VIEWS_SDC)
VIEWS_MAIN = $(addprefix $(VIEWS_DIR)/fcib_tx,.lef .v .sdc)
VIEWS_SHIFT_SDC = $(VIEWS_DIR)/fcib_tx_shift.sdc
VIEWS_FILES = $(VIEWS_MAIN) $(VIEWS_SHIFT_SDC) $(VIEWS_DIR)/fcib_tx.gds \
  $(foreach corner,SS FF TT,$(VIEWS_DIR)/fcib_tx_$(corner).lib $(VIEWS_DIR)/fcib_tx_$(corner).spef) \
  $(foreach corner,SS FF,$(VIEWS_DIR)/fcib_tx_shift_$(corner).lib)

# $(call views_session,SCRIPT,CORNER,MODE,OUTPUTS)
define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_CHECK_DIR)
	@rm -f $(4)
	@echo "views $(3) $(2): $(1), log in $(VIEWS_CHECK_DIR)/$(basename $(notdir $(1)))_$(3)_$(2).log"
	@start=$$(date +%s); \
	if ! VIEWS_CORNER=$(2) VIEWS_MODE=$(3) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
	  VIEWS_NOTES=$(VIEWS_NOTES) VIEWS_THREADS=$(VIEWS_THREADS) \
	  $(PNR) $(1) > $(VIEWS_CHECK_DIR)/$(basename $(notdir $(1)))_$(3)_$(2).log 2>&1; then \
	  tail -20 $(VIEWS_CHECK_DIR)/$(basename $(notdir $(1)))_$(3)_$(2).log; rm -f $(4); exit 1; \
	fi; \
	echo "views $(3) $(2): done in $$(( $$(date +%s) - start )) s"
endef

# The layout is read as it stands: no stage is rebuilt from here. The
# sessions run one after the other, one layout session at a time. Each
# also writes the block's own port timing, which views-check compares
# with the models.
$(VIEWS_MAIN) $(VIEWS_DIR)/fcib_tx_SS.lib $(VIEWS_DIR)/fcib_tx_SS.spef $(VIEWS_CHECK_DIR)/block_func_SS.txt &: $(VIEWS_INPUTS)
	$(call views_session,flow/views.tcl,SS,func,$(VIEWS_MAIN) $(VIEWS_DIR)/fcib_tx_SS.lib $(VIEWS_DIR)/fcib_tx_SS.spef $(VIEWS_CHECK_DIR)/block_func_SS.txt)

$(VIEWS_DIR)/fcib_tx_FF.lib $(VIEWS_DIR)/fcib_tx_FF.spef $(VIEWS_CHECK_DIR)/block_func_FF.txt &: $(VIEWS_INPUTS) | $(VIEWS_DIR)/fcib_tx_SS.lib
	$(call views_session,flow/views.tcl,FF,func,$(VIEWS_DIR)/fcib_tx_FF.lib $(VIEWS_DIR)/fcib_tx_FF.spef $(VIEWS_CHECK_DIR)/block_func_FF.txt)

$(VIEWS_DIR)/fcib_tx_TT.lib $(VIEWS_DIR)/fcib_tx_TT.spef &: $(VIEWS_INPUTS) | $(VIEWS_DIR)/fcib_tx_FF.lib
	$(call views_session,flow/views.tcl,TT,func,$(VIEWS_DIR)/fcib_tx_TT.lib $(VIEWS_DIR)/fcib_tx_TT.spef)

# shift mode, on the extraction of the functional session
$(VIEWS_SHIFT_SDC) $(VIEWS_DIR)/fcib_tx_shift_SS.lib $(VIEWS_CHECK_DIR)/block_shift_SS.txt &: $(VIEWS_INPUTS) $(VIEWS_DIR)/fcib_tx_SS.spef | $(VIEWS_DIR)/fcib_tx_TT.lib
	$(call views_session,flow/views.tcl,SS,shift,$(VIEWS_SHIFT_SDC) $(VIEWS_DIR)/fcib_tx_shift_SS.lib $(VIEWS_CHECK_DIR)/block_shift_SS.txt)

$(VIEWS_DIR)/fcib_tx_shift_FF.lib $(VIEWS_CHECK_DIR)/block_shift_FF.txt &: $(VIEWS_INPUTS) $(VIEWS_DIR)/fcib_tx_FF.spef | $(VIEWS_DIR)/fcib_tx_shift_SS.lib
	$(call views_session,flow/views.tcl,FF,shift,$(VIEWS_DIR)/fcib_tx_shift_FF.lib $(VIEWS_CHECK_DIR)/block_shift_FF.txt)

$(VIEWS_DIR)/fcib_tx.gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

views: $(VIEWS_FILES)
	@missing=""; \
	for file in $(VIEWS_FILES); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views: missing or empty:$$missing"; exit 1; fi; \
	ls -l $(VIEWS_FILES)

# the parent harness on each model, with the notes' lines for the parent
HARNESS_INPUTS = flow/views_harness.tcl flow/harness_ports.tcl $(FLOW_COMMON) $(VIEWS_NOTES)
VIEWS_CHECKED = func_SS func_FF shift_SS shift_FF
HARNESS_FILES = $(foreach run,$(VIEWS_CHECKED),$(VIEWS_CHECK_DIR)/model_$(run).txt)

$(VIEWS_CHECK_DIR)/model_func_%.txt: $(VIEWS_DIR)/fcib_tx_%.lib $(HARNESS_INPUTS)
	$(call views_session,flow/views_harness.tcl,$*,func,$@)

$(VIEWS_CHECK_DIR)/model_shift_%.txt: $(VIEWS_DIR)/fcib_tx_shift_%.lib $(HARNESS_INPUTS)
	$(call views_session,flow/views_harness.tcl,$*,shift,$@)

.NOTPARALLEL: views-timing
views-timing: $(HARNESS_FILES) $(foreach run,$(VIEWS_CHECKED),$(VIEWS_CHECK_DIR)/block_$(run).txt)
	python3 scripts/check_view_timing.py --dir $(VIEWS_CHECK_DIR) $(foreach run,$(VIEWS_CHECKED),--run $(run)) \
	  --out $(VIEWS_CHECK_DIR)/timing.rst

# release 1.0's abstract, whose notch and ib_ pins the parent has planned on
RELEASE_1_0 = a7a2601
$(VIEWS_DIR)/release_1.0.lef:
	@mkdir -p $(@D)
	git show $(RELEASE_1_0):views/fcib_tx.lef > $@

# release 1.1's abstract, whose size and pins every later release keeps
RELEASE_1_1 = 88b17d6
$(VIEWS_DIR)/release_1.1.lef:
	@mkdir -p $(@D)
	git show $(RELEASE_1_1):views/fcib_tx.lef > $@

views-lef: $(VIEWS_DIR)/fcib_tx.lef $(VIEWS_DIR)/release_1.0.lef $(VIEWS_DIR)/release_1.1.lef
	python3 scripts/check_view_lef.py --lef $< --def $(BUILD)/6_final.def --reference $(VIEWS_DIR)/release_1.0.lef \
	  --same-pins $(VIEWS_DIR)/release_1.1.lef

# a standalone SDC sources nothing and names no path of this machine
views-sdc: $(VIEWS_DIR)/fcib_tx.sdc $(VIEWS_SHIFT_SDC)
	@status=0; \
	for file in $^; do \
	  if grep -nE '^[[:space:]]*source[[:space:]]|(^|[^[:alnum:]_.])/(opt|work|var|home|tmp|usr|root)/' $$file; then \
	    echo "views-sdc: $$file is not standalone"; status=1; \
	  fi; \
	done; \
	[ $$status = 0 ] && echo "views-sdc: $^ source nothing and name no machine path"; exit $$status

# Every check runs even when another has failed; the target fails at the end.
views-check:
	@status=0; \
	for check in views-sdc views-lef views-timing; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	echo "views-check: $$([ $$status = 0 ] && echo passed || echo FAILED)"; exit $$status

# the committed views, with the run that they come from
VIEWS_COMMITTED = fcib_tx.lef fcib_tx_SS.lib fcib_tx_FF.lib fcib_tx_TT.lib

# the folder that takes them: views for the release, views/base for the base
# of a metal-only change
VIEWS_COMMIT ?= views

views-update: views
	@if [ -z "$(VIEWS_RUN)" ]; then echo "views-update: name the run, as in VIEWS_RUN=r10"; exit 1; fi
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(VIEWS_COMMIT)/
	sed -i 's/^Views of run: .*/Views of run: $(VIEWS_RUN)./' $(VIEWS_COMMIT)/README.rst
	@grep -q '^Views of run: $(VIEWS_RUN)\.$$' $(VIEWS_COMMIT)/README.rst || { echo "views-update: $(VIEWS_COMMIT)/README.rst names no run"; exit 1; }

# Sign-off compares the committed views with rebuilt ones, so make signoff
# writes them after the layout. A failure here leaves sign-off to report it.
signoff: signoff-views

signoff-views: layout
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views || echo "make signoff: views failed"
