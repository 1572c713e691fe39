# Revision B: release 1.2's function (the eco/ patches) in a copy of the
# sources, synthesised and laid out anew with its own settings, in release
# 1.2's outline, pins and memories.
include revb/tree.mk

REVB_SETTINGS ?= revb/settings.tcl
REVB_SDC_FILES = $(SDC_FILES) $(sort $(wildcard constraints/revb/*.sdc))
REVB_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(REVB_TREE)/design.json"))["files"] if not f.startswith("models/")))')
# release 1.2's crossings with revision B's own chain crossings
REVB_CROSSING_REASONS = revb/crossing_paths.csv

# the flow's variables for every stage of revision B
REVB_MAKE = $(MAKE) --no-print-directory BUILD=$(REVB_BUILD) FLOW_GRADE_SETTINGS=$(REVB_SETTINGS) \
  RTL_FILES="$(REVB_RTL_FILES)" SDC_FILES="$(REVB_SDC_FILES)" GRADE_SDC_FILES="$(sort $(wildcard constraints/revb/*.sdc))" \
  CHECKS_BUILD=$(REVB_BUILD)/checks

.PHONY: revb-check-floorplan revb-picture revb-hold-report revb-synth revb-place revb-detail revb-cts revb-grt revb-layout revb-views revb-measure revb-views-check revb-views-update revb-checks revb-doc-picture

revb-synth: revb-tree
	@$(REVB_MAKE) synth

revb-place: revb-tree
	@$(REVB_MAKE) place

revb-detail: revb-tree
	@$(REVB_MAKE) detail

revb-check-floorplan: revb-tree
	@$(REVB_MAKE) check-floorplan

revb-picture: revb-tree
	@$(REVB_MAKE) picture

revb-hold-report: revb-tree
	@$(REVB_MAKE) hold-report SIGNOFF_OUT=build/signoff/fcib_tx_revb

revb-cts: revb-tree
	@$(REVB_MAKE) cts

revb-grt: revb-tree
	@$(REVB_MAKE) grt

revb-layout: revb-tree
	@$(REVB_MAKE) layout

revb-views: revb-layout
	@$(REVB_MAKE) views

# the picture of revision B's layout
revb-doc-picture: revb-tree
	@$(REVB_MAKE) doc-picture

revb-measure:
	@$(REVB_MAKE) measure MEASURE_LEVEL=fcib_tx_revb CROSSING_REASONS="$(REVB_CROSSING_REASONS)"

revb-views-check:
	@$(REVB_MAKE) views-check

# the own checks of the routed layout: equivalence, scan shift and the
# four-state reset run, which also take in the QUIET flops
REVB_OWN_CHECKS = equivalence-final scancheck-final xcheck-final

revb-checks: revb-tree
	@failed=""; \
	for check in $(REVB_OWN_CHECKS); do $(REVB_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "revb-checks: failed:$$failed"; exit 1; fi; \
	echo "revb-checks: passed"

# the committed views: abstract, models, netlist and SDCs
REVB_VIEWS_COMMITTED = fcib_tx.lef fcib_tx_SS.lib fcib_tx_FF.lib fcib_tx_TT.lib fcib_tx_shift_SS.lib fcib_tx_shift_FF.lib \
  fcib_tx.v fcib_tx.sdc fcib_tx_shift.sdc

revb-views-update:
	@$(REVB_MAKE) views-update VIEWS_COMMIT=views/revb VIEWS_COMMITTED="$(REVB_VIEWS_COMMITTED)"
	cd $(REVB_BUILD)/views && sha256sum fcib_tx.gds fcib_tx_SS.spef fcib_tx_FF.spef fcib_tx_TT.spef > $(CURDIR)/views/revb/large_views.sha256

# every chain begins beside its scan_in pin
REVB_SCAN_START_UM := 25

revb-scan-plan:
	python3 scripts/scan_plan.py $(REVB_BUILD)/3_2_stitch.def --max-start-um $(REVB_SCAN_START_UM)

# hold buffers by class against the budgets of the plan
revb-hold-budget: revb-tree
	@$(REVB_MAKE) hold-report SIGNOFF_OUT=build/signoff/fcib_tx_revb HOLD_BUDGET=revb/hold_budget.csv

.PHONY: revb-scan-plan revb-hold-budget

# every cell added after synthesis, by stage and cause, against sign-off's
# placed_cells
REVB_PLACED = $(shell python3 -c 'import json; print(int(json.load(open("build/signoff/fcib_tx_revb/report.json"))["figures"]["placed_cells"]))' 2>/dev/null)

revb-added-cells: revb-tree
	@$(REVB_MAKE) added-cells CELLS_PLACED=$(REVB_PLACED)

.PHONY: revb-added-cells

# the repair stages replayed command by command, for the rule behind each
# buffer
revb-trace-repair: revb-tree
	@$(REVB_MAKE) trace-repair

.PHONY: revb-trace-repair
