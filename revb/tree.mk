# Revision B's copy of the sources: the eco/ patches, then revision B's
# own (none so far), with its flow settings and SDC in its design file.
REVB_BUILD ?= build/fcib_tx_revb
REVB_TREE := $(REVB_BUILD)/tree
REVB_PATCHES = $(ECO_PATCHES) $(sort $(wildcard revb/*.patch))

define revb_design
import json, sys
path = sys.argv[1]
with open(path) as handle:
    design = json.load(handle)
design["flow"]["config"] = "revb/settings.tcl"
design["flow"]["sdc"] = ["constraints/revb/fcib_tx.sdc"]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export REVB_DESIGN := $(value revb_design)

REVB_TREE_COMMAND = ( rm -rf $(REVB_TREE) $(REVB_TREE).new && mkdir -p $(REVB_TREE).new && \
  rsync -a --exclude __pycache__ rtl tb tests model models design.json $(REVB_TREE).new/ && \
  for patch in $(REVB_PATCHES); do \
    echo "applying $$patch"; \
    patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(REVB_TREE).new -i $(CURDIR)/$$patch || exit 1; \
  done && \
  python3 -c "$$ECO_DESIGN_PATHS" $(REVB_TREE).new $(REVB_TREE) && \
  python3 -c "$$REVB_DESIGN" $(REVB_TREE).new/design.json && \
  mv $(REVB_TREE).new $(REVB_TREE) )

.PHONY: revb-tree

revb-tree: private BUILD := $(REVB_BUILD)

revb-tree:
	$(call stage,revb_tree,$(REVB_PATCHES) $(ECO_SOURCES) $(ECO_SPEC) eco/eco.mk revb/tree.mk,$(REVB_TREE)/design.json,$(REVB_TREE_COMMAND))
