# Measurements of the routed layout that sign-off does not make: clock
# trees, paths among the synchronous clocks, utilisation, SLVT share and the
# spare cells.
# They read 6_final.odb and 6_final.def as they are and rebuild no stage.

MEASURE := $(BUILD)/measure
MEASURE_THREADS ?= 4
MEASURE_CORNERS := SS FF
MEASURE_COMMON := flow/settings.tcl flow/common.tcl $(FLOW_GRADE_SETTINGS)
MEASURE_CORNER_SESSION := flow/measure_corner.tcl
MEASURE_SDC := constraints/func.sdc $(filter-out constraints/shift.sdc constraints/fcib_tx.sdc,$(wildcard constraints/*.sdc)) $(GRADE_SDC_FILES)
MEASURE_SESSION = MEASURE_DIR=$(MEASURE) MEASURE_THREADS=$(MEASURE_THREADS)

CLOCK_FILES := $(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/clocks.$(corner).txt)
CROSSING_FILES := $(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/crossing.$(corner).txt)

MEASURE_LEVEL ?= fcib_tx
CLOCK_CHECK = python3 scripts/clock_tree_check.py $(foreach corner,$(MEASURE_CORNERS),--report $(corner)=$(MEASURE)/clocks.$(corner).txt) \
  --pending signoff/pending --level $(MEASURE_LEVEL)
# the written reason of each group of crossing paths; a metal-only change
# adds its own file for the paths that it adds
CROSSING_REASONS ?= doc/crossing_paths.csv
CROSSING_TABLE = python3 scripts/crossing_table.py $(foreach corner,$(MEASURE_CORNERS),--report $(corner)=$(MEASURE)/crossing.$(corner).txt) \
  $(foreach file,$(CROSSING_REASONS),--reasons $(file)) --out $(MEASURE)/crossing_table.rst
UTILISATION = python3 scripts/utilisation.py --def $(BUILD)/6_final.def --settings flow/settings.tcl
VT_SHARE = python3 scripts/vt_share.py --def $(BUILD)/6_final.def
SPARES = python3 scripts/spare_inventory.py --def $(BUILD)/6_final.def --settings flow/settings.tcl --islands

.PHONY: measure measure-sessions measure-clocks measure-crossing measure-utilisation measure-vt

# $(call measure_session,LOG,SCRIPT,OUTPUTS,CORNER)
# A failed session leaves no output behind, so that no check reads a part.
define measure_session
	@mkdir -p $(MEASURE)
	@rm -f $(3)
	@echo "measure: $(2)$(if $(4), at $(4)), log in $(MEASURE)/$(1).log"
	@if ! MEASURE_CORNER=$(4) $(MEASURE_SESSION) $(PNR) $(2) > $(MEASURE)/$(1).log 2>&1; then \
	  tail -20 $(MEASURE)/$(1).log; rm -f $(3); exit 1; \
	fi
endef

# The kit has one set of extraction rules, which serves both corners.
$(MEASURE)/6_final.SS.spef $(MEASURE)/6_final.FF.spef &: $(BUILD)/6_final.odb flow/extract.tcl $(MEASURE_COMMON)
	$(call measure_session,extract,flow/extract.tcl,$(MEASURE)/6_final.SS.spef $(MEASURE)/6_final.FF.spef)

$(MEASURE)/clocks.%.txt: $(MEASURE)/6_final.%.spef flow/measure_clocks.tcl $(MEASURE_CORNER_SESSION) $(MEASURE_COMMON) $(MEASURE_SDC)
	$(call measure_session,clocks.$*,flow/measure_clocks.tcl,$@ $(MEASURE)/clock_pins.$*.txt,$*)

$(MEASURE)/crossing.%.txt: $(MEASURE)/6_final.%.spef flow/crossing_paths.tcl $(MEASURE_CORNER_SESSION) $(MEASURE_COMMON) $(MEASURE_SDC)
	$(call measure_session,crossing.$*,flow/crossing_paths.tcl,$@,$*)

# one layout session at a time, each on MEASURE_THREADS threads
.NOTPARALLEL: measure-sessions
measure-sessions: $(CLOCK_FILES) $(CROSSING_FILES)

measure-clocks: $(CLOCK_FILES)
	$(CLOCK_CHECK)

measure-crossing: $(CROSSING_FILES)
	$(CROSSING_TABLE)

measure-utilisation:
	$(UTILISATION)

measure-vt:
	$(VT_SHARE)

# Every check runs and prints its figures even when a session or another
# check has failed; the target fails at the end if any of them did.
measure:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) measure-sessions || status=1; \
	for check in "$(CLOCK_CHECK)" "$(CROSSING_TABLE)" "$(UTILISATION)" "$(VT_SHARE)" "$(SPARES)"; do \
	  echo; echo "$$check"; $$check || status=1; \
	done; \
	echo; echo "measure: $$(( $$(date +%s) - start )) s, $$([ $$status = 0 ] && echo 'every figure within its limit or open in signoff/pending' || echo 'FAILED')"; \
	exit $$status
