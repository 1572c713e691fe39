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

eco-tree: private BUILD := $(ECO_BUILD)

eco-tree:
	$(call stage,eco_tree,$(ECO_PATCHES) $(ECO_SOURCES) $(ECO_SPEC) eco/eco.mk,$(ECO_TREE)/design.json,$(ECO_TREE_COMMAND))

# The change is laid out anew from its copy of the sources with the base's
# flow and settings and its own (eco/settings.tcl). The metal-only change that release 1.2 made on the
# base's routed database (eco/quiet.tcl) runs at commit 5838246 and is not
# part of the build.
ECO_SETTINGS ?= eco/settings.tcl
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
  FLOW_GRADE_SETTINGS=$(ECO_SETTINGS) CHECKS_BUILD=$(ECO_BUILD)/checks

# the change's synthesis, with its registers against the base's
eco-synth: eco-tree
	@$(ECO_MAKE) synth
	@[ -f $(ECO_BASE)/1_synth.v ] || $(MAKE) --no-print-directory synth BUILD=$(ECO_BASE)
	@set -- $$($(ECO_COUNT) $(ECO_BASE)/1_synth.v) $$($(ECO_COUNT) $(ECO_BUILD)/1_synth.v); \
	printf 'eco-synth: cells %d (base %d, %+d), registers %d (base %d, %+d)\n' $$3 $$1 $$(($$3 - $$1)) $$4 $$2 $$(($$4 - $$2))
	@$(ECO_REGISTERS) $(ECO_BASE)/1_synth.v | LC_ALL=C sort > $(ECO_BUILD)/base_registers.txt
	@$(ECO_REGISTERS) $(ECO_BUILD)/1_synth.v | LC_ALL=C sort > $(ECO_BUILD)/eco_registers.txt
	@$(ECO_REGISTER_CHANGES) $(ECO_BUILD)/base_registers.txt $(ECO_BUILD)/eco_registers.txt

.PHONY: eco-detail eco-layout eco-views eco-measure eco-views-check eco-checks eco-views-update

eco-detail: eco-tree
	@$(ECO_MAKE) detail

eco-layout: eco-tree
	@$(ECO_MAKE) layout

# the hand-off views of the change's layout
eco-views: eco-layout
	@$(ECO_MAKE) views

eco-measure:
	@$(ECO_MAKE) measure MEASURE_LEVEL=fcib_tx_eco1 CROSSING_REASONS="$(ECO_CROSSING_REASONS)"

eco-views-check:
	@$(ECO_MAKE) views-check

# the own checks of the routed layout: equivalence, scan shift and the
# four-state reset run
ECO_OWN_CHECKS = equivalence-final scancheck-final xcheck-final

eco-checks: eco-tree
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do $(ECO_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: passed"

eco-views-update:
	@$(ECO_MAKE) views-update VIEWS_COMMIT=views
