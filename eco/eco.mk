# patched copy of the sources
ECO_BUILD := build/fcib_tx_eco1
ECO_TREE := $(ECO_BUILD)/tree
ECO_BASE := $(BUILD)
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(shell find rtl tb tests model models -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) design.json
ECO_SPEC = $(shell python3 -c 'import json; print(json.load(open("design.json"))["spec"] or "")')
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(ECO_TREE)/design.json"))["files"] if not f.startswith("models/")))')

# The copy's design.json names its files from the project's root, as sign-off
# reads it. The memory models keep their paths under models/. The spec lies
# outside the copied folders, so it is copied in as well.
define eco_design_paths
import json, os, shutil, sys
folder, tree = sys.argv[1:3]
path = os.path.join(folder, "design.json")
with open(path) as handle:
    design = json.load(handle)

def moved(name):
    if name.startswith("models/"):
        return name
    if not os.path.exists(os.path.join(folder, name)):
        if name != design.get("spec") or not os.path.isfile(name):
            sys.exit(f"eco-tree: {name} of design.json is not in the copy")
        os.makedirs(os.path.dirname(os.path.join(folder, name)), exist_ok=True)
        shutil.copyfile(name, os.path.join(folder, name))
    return os.path.join(tree, name)

design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc") or []]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench.get(key) or []]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export ECO_DESIGN_PATHS := $(value eco_design_paths)

# The copy is built beside the old one and takes its place only when every
# patch applies, so that a failed build leaves no tree for sign-off to read.
ECO_TREE_COMMAND = ( rm -rf $(ECO_TREE) $(ECO_TREE).new && mkdir -p $(ECO_TREE).new && \
  rsync -a --exclude __pycache__ rtl tb tests model models design.json $(ECO_TREE).new/ && \
  for patch in $(ECO_PATCHES); do \
    echo "applying $$patch"; \
    patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(ECO_TREE).new -i $(CURDIR)/$$patch || exit 1; \
  done && \
  python3 -c "$$ECO_DESIGN_PATHS" $(ECO_TREE).new $(ECO_TREE) && \
  mv $(ECO_TREE).new $(ECO_TREE) )

# cells and registers of a netlist, against the base
ECO_COUNT = awk '/^  [^ ]+ [^ ]+ *\($$/ { cells++; if ($$1 ~ /^(DFF|SDF|DHL|DLL)/) registers++ } END { print cells + 0, registers + 0 }'
ECO_REGISTERS = awk '/^  (DFF|SDF|DHL|DLL)[^ ]* [^ ]+ *\($$/ { name = $$2; sub(/^\\/, "", name); print name, $$1 }'
ECO_REGISTER_CHANGES = awk 'NR == FNR { base[$$1] = $$2; next } \
  !($$1 in base) { print "eco-synth: added register", $$1, $$2 } \
  ($$1 in base) && base[$$1] != $$2 { print "eco-synth: resized register", $$1, base[$$1], "to", $$2 } \
  { kept[$$1] = 1 } \
  END { for (name in base) if (!(name in kept)) print "eco-synth: removed register", name, base[name] }'

.PHONY: eco-tree eco-synth

eco-tree eco-synth: private BUILD := $(ECO_BUILD)

eco-tree:
	$(call stage,eco_tree,$(ECO_PATCHES) $(ECO_SOURCES) $(ECO_SPEC) eco/eco.mk,$(ECO_TREE)/design.json,$(ECO_TREE_COMMAND))

eco-synth: eco-tree
	$(call stage,1_synth,$(ECO_RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FILES),$(ECO_BUILD)/1_synth.v,\
	  FLOW_BUILD=$(ECO_BUILD) SYNTH_NETLIST=$(ECO_BUILD)/1_synth.v SYNTH_RTL="$(ECO_RTL_FILES)" $(SYNTH))
	@[ -f $(ECO_BASE)/1_synth.v ] || $(MAKE) --no-print-directory synth BUILD=$(ECO_BASE)
	@set -- $$($(ECO_COUNT) $(ECO_BASE)/1_synth.v) $$($(ECO_COUNT) $(ECO_BUILD)/1_synth.v); \
	printf 'eco-synth: cells %d (base %d, %+d), registers %d (base %d, %+d)\n' $$3 $$1 $$(($$3 - $$1)) $$4 $$2 $$(($$4 - $$2))
	@$(ECO_REGISTERS) $(ECO_BASE)/1_synth.v | LC_ALL=C sort > $(ECO_BUILD)/base_registers.txt
	@$(ECO_REGISTERS) $(ECO_BUILD)/1_synth.v | LC_ALL=C sort > $(ECO_BUILD)/eco_registers.txt
	@$(ECO_REGISTER_CHANGES) $(ECO_BUILD)/base_registers.txt $(ECO_BUILD)/eco_registers.txt

# the metal-only change on the base's routed database
ECO_ROUTE_INPUTS = $(ECO_BASE)/6_final.odb eco/quiet.tcl $(FLOW_COMMON) $(SDC_FILES)

.PHONY: eco-route eco-gds eco-layout eco-picture eco-views

eco-route eco-gds eco-picture: private BUILD := $(ECO_BUILD)

eco-route: final
	$(call stage,6_eco,$(ECO_ROUTE_INPUTS),$(ECO_BUILD)/6_final.def,\
	  ECO_BASE_DB=$(ECO_BASE)/6_final.odb ECO_DIR=$(ECO_BUILD) $(PNR) eco/quiet.tcl)
	@grep '^eco:' $(ECO_BUILD)/6_eco.log | tail -1

eco-gds: eco-route
	$(call stage,6_gds,$(ECO_BUILD)/6_final.def flow/gds.py flow/settings.tcl,$(ECO_BUILD)/6_final.gds,\
	  klayout -zz -r flow/gds.py -rd def=$(ECO_BUILD)/6_final.def -rd out=$(ECO_BUILD)/6_final.gds)

eco-picture: eco-route
	PICTURE_DEF=$(ECO_BUILD)/6_final.def PICTURE_PNG=$(ECO_BUILD)/6_final.png PICTURE_WIRES=1 $(PICTURE) flow/picture.tcl > $(ECO_BUILD)/picture-final.log 2>&1

eco-layout: eco-gds eco-picture

# the hand-off views of the changed layout
eco-views: eco-layout
	@$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD)
