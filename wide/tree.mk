# the derivative's copy of the sources: the eco/ patches, then the
# derivative's memory patch, with its flow settings in its design file
WIDE_BUILD := build/fcib_tx_wide
WIDE_TREE := $(WIDE_BUILD)/tree
WIDE_PATCHES = $(ECO_PATCHES) $(sort $(wildcard wide/*.patch))

define wide_design
import json, sys
path = sys.argv[1]
with open(path) as handle:
    design = json.load(handle)
design["flow"]["config"] = "wide/settings.tcl"
design["flow"]["sdc"] = ["constraints/wide/fcib_tx.sdc"]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export WIDE_DESIGN := $(value wide_design)

WIDE_TREE_COMMAND = ( rm -rf $(WIDE_TREE) $(WIDE_TREE).new && mkdir -p $(WIDE_TREE).new && \
  rsync -a --exclude __pycache__ rtl tb tests model models design.json $(WIDE_TREE).new/ && \
  for patch in $(WIDE_PATCHES); do \
    echo "applying $$patch"; \
    patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(WIDE_TREE).new -i $(CURDIR)/$$patch || exit 1; \
  done && \
  python3 -c "$$ECO_DESIGN_PATHS" $(WIDE_TREE).new $(WIDE_TREE) && \
  python3 -c "$$WIDE_DESIGN" $(WIDE_TREE).new/design.json && \
  mv $(WIDE_TREE).new $(WIDE_TREE) )

.PHONY: wide-tree

wide-tree: private BUILD := $(WIDE_BUILD)

wide-tree:
	$(call stage,wide_tree,$(WIDE_PATCHES) $(ECO_SOURCES) $(ECO_SPEC) eco/eco.mk wide/tree.mk,$(WIDE_TREE)/design.json,$(WIDE_TREE_COMMAND))
