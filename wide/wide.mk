# The derivative with wide payload memories: release 1.2's function (the
# eco/ patches, then the derivative's memory patch) in a copy of the
# sources, laid out anew with its own floorplan and memory settings.
include wide/tree.mk

WIDE_SETTINGS := wide/settings.tcl
WIDE_SDC_FILES = $(SDC_FILES) $(sort $(wildcard constraints/wide/*.sdc))
WIDE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(WIDE_TREE)/design.json"))["files"] if not f.startswith("models/")))')
# release 1.2's crossings, of which the memory patch adds none, with the
# derivative's own chain crossings and none through the spares
WIDE_CROSSING_REASONS = wide/crossing_paths.csv

# the flow's variables for every stage of the derivative
WIDE_MAKE = $(MAKE) --no-print-directory BUILD=$(WIDE_BUILD) FLOW_GRADE_SETTINGS=$(WIDE_SETTINGS) \
  RTL_FILES="$(WIDE_RTL_FILES)" SDC_FILES="$(WIDE_SDC_FILES)" GRADE_SDC_FILES="$(sort $(wildcard constraints/wide/*.sdc))" \
  CHECKS_BUILD=$(WIDE_BUILD)/checks CHECK_MACROS="fakeram7_256x256 fakeram_256x64 fakeram7_256x34 fakeregfile_64x64"

.PHONY: wide-check-floorplan wide-picture wide-hold-report wide-synth wide-place wide-detail wide-cts wide-grt wide-layout wide-views wide-measure wide-views-check wide-views-update wide-checks wide-doc-picture

wide-synth: wide-tree
	@$(WIDE_MAKE) synth

wide-place: wide-tree
	@$(WIDE_MAKE) place

wide-detail: wide-tree
	@$(WIDE_MAKE) detail

wide-check-floorplan: wide-tree
	@$(WIDE_MAKE) check-floorplan

wide-picture: wide-tree
	@$(WIDE_MAKE) picture

wide-hold-report: wide-tree
	@$(WIDE_MAKE) hold-report SIGNOFF_OUT=build/signoff/fcib_tx_wide

wide-cts: wide-tree
	@$(WIDE_MAKE) cts

wide-grt: wide-tree
	@$(WIDE_MAKE) grt

wide-layout: wide-tree
	@$(WIDE_MAKE) layout

wide-views: wide-layout
	@$(WIDE_MAKE) views

# the picture of the derivative's layout
wide-doc-picture: wide-tree
	@$(WIDE_MAKE) doc-picture

wide-measure:
	@$(WIDE_MAKE) measure MEASURE_LEVEL=fcib_tx_wide CROSSING_REASONS="$(WIDE_CROSSING_REASONS)"

wide-views-check:
	@$(WIDE_MAKE) views-check

# the own checks of the routed layout: equivalence, scan shift and the
# four-state reset run, which also take in the QUIET flops
WIDE_OWN_CHECKS = equivalence-final scancheck-final xcheck-final

wide-checks: wide-tree
	@failed=""; \
	for check in $(WIDE_OWN_CHECKS); do $(WIDE_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "wide-checks: failed:$$failed"; exit 1; fi; \
	echo "wide-checks: passed"

# the committed views: abstract, models, netlist and SDCs
WIDE_VIEWS_COMMITTED = fcib_tx.lef fcib_tx_SS.lib fcib_tx_FF.lib fcib_tx_TT.lib fcib_tx_shift_SS.lib fcib_tx_shift_FF.lib \
  fcib_tx.v fcib_tx.sdc fcib_tx_shift.sdc

wide-views-update:
	@$(WIDE_MAKE) views-update VIEWS_COMMIT=views/wide VIEWS_COMMITTED="$(WIDE_VIEWS_COMMITTED)"
	cd $(WIDE_BUILD)/views && sha256sum fcib_tx.gds fcib_tx_SS.spef fcib_tx_FF.spef fcib_tx_TT.spef > $(CURDIR)/views/wide/large_views.sha256
