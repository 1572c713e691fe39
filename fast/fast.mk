# The 1,168.75 MHz grade: release 1.2's function (the eco/ patches, then
# the grade's own) in a copy of the sources, laid out anew with its own
# constraints and settings.
FAST_BUILD := build/fcib_tx_fast
FAST_TREE := $(FAST_BUILD)/tree
FAST_SETTINGS := fast/settings.tcl
FAST_PERIOD_NS := 0.855615
FAST_PATCHES = $(ECO_PATCHES) $(sort $(wildcard fast/*.patch))
FAST_SDC_FILES = $(SDC_FILES) $(sort $(wildcard constraints/fast/*.sdc))
FAST_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(FAST_TREE)/design.json"))["files"] if not f.startswith("models/")))')
FAST_CROSSING_REASONS = fast/crossing_paths.csv

# the copy's design file: the grade's clk_f period, and its flow settings
define fast_design
import json, sys
path, period = sys.argv[1], float(sys.argv[2])
with open(path) as handle:
    design = json.load(handle)
clock = design["clocks"][0]
if clock["port"] != "clk_f":
    sys.exit(f"fast-tree: the first clock is {clock['port']}, not clk_f")
clock["period_ns"] = period
clock["target_ns"] = period
design["flow"]["config"] = "fast/settings.tcl"
design["flow"]["sdc"] = ["constraints/fast/fcib_tx.sdc"]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export FAST_DESIGN := $(value fast_design)

FAST_TREE_COMMAND = ( rm -rf $(FAST_TREE) $(FAST_TREE).new && mkdir -p $(FAST_TREE).new && \
  rsync -a --exclude __pycache__ rtl tb tests model models design.json $(FAST_TREE).new/ && \
  for patch in $(FAST_PATCHES); do \
    echo "applying $$patch"; \
    patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(FAST_TREE).new -i $(CURDIR)/$$patch || exit 1; \
  done && \
  python3 -c "$$ECO_DESIGN_PATHS" $(FAST_TREE).new $(FAST_TREE) && \
  python3 -c "$$FAST_DESIGN" $(FAST_TREE).new/design.json $(FAST_PERIOD_NS) && \
  mv $(FAST_TREE).new $(FAST_TREE) )

# the flow's variables for every stage of the grade
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) FLOW_GRADE_SETTINGS=$(FAST_SETTINGS) \
  RTL_FILES="$(FAST_RTL_FILES)" SDC_FILES="$(FAST_SDC_FILES)" GRADE_SDC_FILES="$(sort $(wildcard constraints/fast/*.sdc))"

.PHONY: fast-tree fast-synth fast-place fast-cts fast-grt fast-layout fast-views fast-measure fast-views-check fast-views-update

fast-tree: private BUILD := $(FAST_BUILD)

fast-tree:
	$(call stage,fast_tree,$(FAST_PATCHES) $(ECO_SOURCES) $(ECO_SPEC) eco/eco.mk fast/fast.mk,$(FAST_TREE)/design.json,$(FAST_TREE_COMMAND))

fast-synth: fast-tree
	@$(FAST_MAKE) synth

fast-place: fast-tree
	@$(FAST_MAKE) place

fast-cts: fast-tree
	@$(FAST_MAKE) cts

fast-grt: fast-tree
	@$(FAST_MAKE) grt

fast-layout: fast-tree
	@$(FAST_MAKE) layout

fast-views: fast-layout
	@$(FAST_MAKE) views

fast-measure:
	@$(FAST_MAKE) measure CROSSING_REASONS="$(FAST_CROSSING_REASONS)"

fast-views-check:
	@$(FAST_MAKE) views-check

# the committed views: abstract, models, netlist and SDCs
FAST_VIEWS_COMMITTED = fcib_tx.lef fcib_tx_SS.lib fcib_tx_FF.lib fcib_tx_TT.lib fcib_tx_shift_SS.lib fcib_tx_shift_FF.lib \
  fcib_tx.v fcib_tx.sdc fcib_tx_shift.sdc

fast-views-update:
	@$(FAST_MAKE) views-update VIEWS_COMMIT=views/fast VIEWS_COMMITTED="$(FAST_VIEWS_COMMITTED)"
	cd $(FAST_BUILD)/views && sha256sum fcib_tx.gds fcib_tx_SS.spef fcib_tx_FF.spef fcib_tx_TT.spef > $(CURDIR)/views/fast/large_views.sha256
