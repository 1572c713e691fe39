# the grade's copy of the sources: the eco/ patches, then the grade's own,
# with the grade's clk_f period in its design file
FAST_BUILD := build/fcib_tx_fast
FAST_TREE := $(FAST_BUILD)/tree
FAST_PERIOD_NS := 0.855615
FAST_PATCHES = $(ECO_PATCHES) $(sort $(wildcard fast/*.patch))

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

.PHONY: fast-tree

fast-tree: private BUILD := $(FAST_BUILD)

fast-tree:
	$(call stage,fast_tree,$(FAST_PATCHES) $(ECO_SOURCES) $(ECO_SPEC) eco/eco.mk fast/tree.mk,$(FAST_TREE)/design.json,$(FAST_TREE_COMMAND))

