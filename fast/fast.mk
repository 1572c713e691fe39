# The 1,168.75 MHz grade: release 1.2's function (the eco/ patches, then
# the grade's own) in a copy of the sources, laid out anew with its own
# constraints and settings.
include fast/tree.mk

FAST_SETTINGS := fast/settings.tcl
FAST_SDC_FILES = $(SDC_FILES) $(sort $(wildcard constraints/fast/*.sdc))
FAST_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(FAST_TREE)/design.json"))["files"] if not f.startswith("models/")))')
FAST_CROSSING_REASONS = fast/crossing_paths.csv

# the flow's variables for every stage of the grade
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) FLOW_GRADE_SETTINGS=$(FAST_SETTINGS) \
  RTL_FILES="$(FAST_RTL_FILES)" SDC_FILES="$(FAST_SDC_FILES)" GRADE_SDC_FILES="$(sort $(wildcard constraints/fast/*.sdc))" \
  CHECKS_BUILD=$(FAST_BUILD)/checks

.PHONY: fast-synth fast-place fast-detail fast-cts fast-grt fast-layout fast-views fast-measure fast-views-check fast-views-update fast-checks fast-doc-picture

fast-synth: fast-tree
	@$(FAST_MAKE) synth

fast-place: fast-tree
	@$(FAST_MAKE) place

fast-detail: fast-tree
	@$(FAST_MAKE) detail

fast-cts: fast-tree
	@$(FAST_MAKE) cts

fast-grt: fast-tree
	@$(FAST_MAKE) grt

fast-layout: fast-tree
	@$(FAST_MAKE) layout

fast-views: fast-layout
	@$(FAST_MAKE) views

# the README's picture, of the grade's layout
fast-doc-picture: fast-tree
	@$(FAST_MAKE) doc-picture

fast-measure:
	@$(FAST_MAKE) measure MEASURE_LEVEL=fcib_tx_fast CROSSING_REASONS="$(FAST_CROSSING_REASONS)"

fast-views-check:
	@$(FAST_MAKE) views-check

# the own checks of the routed layout: equivalence, scan shift and the
# four-state reset run, which also take in the QUIET flops in the grade
FAST_OWN_CHECKS = equivalence-final scancheck-final xcheck-final

fast-checks: fast-tree
	@failed=""; \
	for check in $(FAST_OWN_CHECKS); do $(FAST_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "fast-checks: failed:$$failed"; exit 1; fi; \
	echo "fast-checks: passed"

# the committed views: abstract, models, netlist and SDCs
FAST_VIEWS_COMMITTED = fcib_tx.lef fcib_tx_SS.lib fcib_tx_FF.lib fcib_tx_TT.lib fcib_tx_shift_SS.lib fcib_tx_shift_FF.lib \
  fcib_tx.v fcib_tx.sdc fcib_tx_shift.sdc

fast-views-update:
	@$(FAST_MAKE) views-update VIEWS_COMMIT=views/fast VIEWS_COMMITTED="$(FAST_VIEWS_COMMITTED)"
	cd $(FAST_BUILD)/views && sha256sum fcib_tx.gds fcib_tx_SS.spef fcib_tx_FF.spef fcib_tx_TT.spef > $(CURDIR)/views/fast/large_views.sha256
