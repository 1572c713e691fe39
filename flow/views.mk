.PHONY: views

VIEWS_DIR ?= $(BUILD)/views
VIEWS_THREADS ?= 2
VIEWS_INPUTS = $(BUILD)/6_final.odb flow/views.tcl $(FLOW_COMMON) constraints/func.sdc \
  $(filter-out constraints/func.sdc constraints/shift.sdc constraints/fcib_tx.sdc,$(wildcard constraints/*.sdc))
VIEWS_MAIN = $(addprefix $(VIEWS_DIR)/fcib_tx,.lef .v .sdc)
VIEWS_FILES = $(VIEWS_MAIN) $(VIEWS_DIR)/fcib_tx.gds $(foreach corner,SS FF TT,$(VIEWS_DIR)/fcib_tx_$(corner).lib $(VIEWS_DIR)/fcib_tx_$(corner).spef)

# $(call views_corner,CORNER,OUTPUTS)
define views_corner
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(2)
	@echo "views $(1): running, log in $(VIEWS_DIR)/views_$(1).log"
	@start=$$(date +%s); \
	if ! VIEWS_CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS) \
	  $(PNR) flow/views.tcl > $(VIEWS_DIR)/views_$(1).log 2>&1; then \
	  tail -20 $(VIEWS_DIR)/views_$(1).log; rm -f $(2); exit 1; \
	fi; \
	echo "views $(1): done in $$(( $$(date +%s) - start )) s"
endef

# The layout is read as it stands: no stage is rebuilt from here. The
# corners run one after the other, one layout session at a time.
$(VIEWS_MAIN) $(VIEWS_DIR)/fcib_tx_SS.lib $(VIEWS_DIR)/fcib_tx_SS.spef &: $(VIEWS_INPUTS)
	$(call views_corner,SS,$(VIEWS_MAIN) $(VIEWS_DIR)/fcib_tx_SS.lib $(VIEWS_DIR)/fcib_tx_SS.spef)

$(VIEWS_DIR)/fcib_tx_FF.lib $(VIEWS_DIR)/fcib_tx_FF.spef &: $(VIEWS_INPUTS) | $(VIEWS_DIR)/fcib_tx_SS.lib
	$(call views_corner,FF,$(VIEWS_DIR)/fcib_tx_FF.lib $(VIEWS_DIR)/fcib_tx_FF.spef)

$(VIEWS_DIR)/fcib_tx_TT.lib $(VIEWS_DIR)/fcib_tx_TT.spef &: $(VIEWS_INPUTS) | $(VIEWS_DIR)/fcib_tx_FF.lib
	$(call views_corner,TT,$(VIEWS_DIR)/fcib_tx_TT.lib $(VIEWS_DIR)/fcib_tx_TT.spef)

$(VIEWS_DIR)/fcib_tx.gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

views: $(VIEWS_FILES)
	@missing=""; \
	for file in $(VIEWS_FILES); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views: missing or empty:$$missing"; exit 1; fi; \
	ls -l $(VIEWS_FILES)
