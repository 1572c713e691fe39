include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD ?= build/fcib_tx
export FLOW_BUILD := $(BUILD)
# the design's sources as design.json lists them, without the memory models
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("models/")))')
# the flow's SDC and the files it sources; func.sdc and shift.sdc are for sign-off
SDC_FILES := $(filter-out constraints/func.sdc constraints/shift.sdc,$(sort $(wildcard constraints/*.sdc)))
# a speed grade's settings, read after flow/settings.tcl, and its own SDCs
FLOW_GRADE_SETTINGS ?=
export FLOW_GRADE_SETTINGS
GRADE_SDC_FILES ?=
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(FLOW_GRADE_SETTINGS)

.DEFAULT_GOAL := flow
.PHONY: synth floorplan macros taps pdn scan spares place stitch repair detail flow cts timing shift grt route route-shift fill final gds layout check-floorplan picture picture-final doc-picture tool-versions clean-flow

# A stage runs again only when the content of its inputs changes: its .sum
# file keeps the hash of the inputs of its last good run.
# $(call stage,NAME,INPUTS,OUTPUT,COMMAND)
define stage
	@mkdir -p $(BUILD)
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ -f $(BUILD)/$(1).sum ] && [ "$$sum" = "$$(cat $(BUILD)/$(1).sum)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/$(1).sum; \
	  echo "$(1): running, log in $(BUILD)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(4) > $(BUILD)/$(1).log 2>&1; then tail -20 $(BUILD)/$(1).log; exit 1; fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$sum > $(BUILD)/$(1).sum; \
	fi
endef

synth:
	$(call stage,1_synth,$(RTL_FILES) tools/synth.tcl flow/settings.tcl $(FLOW_GRADE_SETTINGS) $(SDC_FILES),$(BUILD)/1_synth.v,\
	  SYNTH_NETLIST=$(BUILD)/1_synth.v SYNTH_RTL="$(RTL_FILES)" $(SYNTH))

floorplan: synth
	$(call stage,2_1_floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/2_1_floorplan.odb,$(PNR) flow/floorplan.tcl)

macros: floorplan
	$(call stage,2_2_macros,$(BUILD)/2_1_floorplan.odb flow/macros.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/2_2_macros.odb,$(PNR) flow/macros.tcl)

taps: macros
	$(call stage,2_3_taps,$(BUILD)/2_2_macros.odb flow/taps.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/2_3_taps.odb,$(PNR) flow/taps.tcl)

pdn: taps
	$(call stage,2_4_pdn,$(BUILD)/2_3_taps.odb flow/pdn.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/2_4_pdn.odb,$(PNR) flow/pdn.tcl)

scan: pdn
	$(call stage,2_5_scan,$(BUILD)/2_4_pdn.odb flow/scan.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/2_5_scan.odb,$(PNR) flow/scan.tcl)

spares: scan
	$(call stage,2_6_spares,$(BUILD)/2_5_scan.odb flow/spares.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/2_6_spares.odb,$(PNR) flow/spares.tcl)

place: spares
	$(call stage,3_1_place,$(BUILD)/2_6_spares.odb flow/place.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/3_1_place.odb,$(PNR) flow/place.tcl)

stitch: place
	$(call stage,3_2_stitch,$(BUILD)/3_1_place.odb flow/stitch.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/3_2_stitch.odb,$(PNR) flow/stitch.tcl)

repair: stitch
	$(call stage,3_3_repair,$(BUILD)/3_2_stitch.odb flow/repair.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/3_3_repair.odb,$(PNR) flow/repair.tcl)

detail: repair
	$(call stage,3_4_detail,$(BUILD)/3_3_repair.odb flow/detail.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/3_4_detail.odb,$(PNR) flow/detail.tcl)

flow: detail

cts: detail
	$(call stage,4_1_cts,$(BUILD)/3_4_detail.odb flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/4_1_cts.odb,$(PNR) flow/cts.tcl)

timing: cts
	$(call stage,4_2_timing,$(BUILD)/4_1_cts.odb flow/timing.tcl $(FLOW_COMMON) $(ROUTED_REPAIR_HOOK) $(SDC_FILES),$(BUILD)/4_2_timing.odb,$(PNR) flow/timing.tcl)

shift: timing
	$(call stage,4_3_shift,$(BUILD)/4_2_timing.odb flow/shift.tcl $(FLOW_COMMON) $(ROUTED_REPAIR_HOOK) constraints/shift.sdc constraints/derate.sdc $(GRADE_SDC_FILES),$(BUILD)/4_3_shift.odb,$(PNR) flow/shift.tcl)

grt: shift
	$(call stage,5_1_grt,$(BUILD)/4_3_shift.odb flow/grt.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/5_1_grt.odb,$(PNR) flow/grt.tcl)

route: grt
	$(call stage,5_2_route,$(BUILD)/5_1_grt.odb flow/route.tcl $(FLOW_COMMON) $(ROUTED_REPAIR_HOOK) $(SDC_FILES),$(BUILD)/5_2_route.odb,$(PNR) flow/route.tcl)

route-shift: route
	$(call stage,5_3_shift,$(BUILD)/5_2_route.odb flow/route_shift.tcl $(FLOW_COMMON) $(ROUTED_REPAIR_HOOK) constraints/shift.sdc constraints/derate.sdc $(GRADE_SDC_FILES),$(BUILD)/5_3_shift.odb,$(PNR) flow/route_shift.tcl)

fill: route-shift
	$(call stage,5_4_fill,$(BUILD)/5_3_shift.odb flow/fill.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/5_4_fill.odb,$(PNR) flow/fill.tcl)

final: fill
	$(call stage,6_final,$(BUILD)/5_4_fill.odb flow/final.tcl $(FLOW_COMMON) $(SDC_FILES),$(BUILD)/6_final.def,$(PNR) flow/final.tcl)

gds: final
	$(call stage,6_gds,$(BUILD)/6_final.def flow/gds.py flow/settings.tcl,$(BUILD)/6_final.gds,\
	  klayout -zz -r flow/gds.py -rd def=$(BUILD)/6_final.def -rd out=$(BUILD)/6_final.gds)

layout: gds picture-final

check-floorplan: detail
	python3 scripts/check_floorplan.py --def $(BUILD)/3_4_detail.def --settings flow/settings.tcl

picture: detail
	PICTURE_DEF=$(BUILD)/3_4_detail.def PICTURE_PNG=$(BUILD)/3_4_detail.png $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1

picture-final: final
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$(BUILD)/6_final.png PICTURE_WIRES=1 $(PICTURE) flow/picture.tcl > $(BUILD)/picture-final.log 2>&1

# the README's picture, reduced to 480 pixels and 16 colours
doc-picture: picture-final
	convert $(BUILD)/6_final.png -resize 480x480 -colors 16 doc/layout.png

tool-versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -f $(BUILD)/*.sum $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.gds

include tools/checks.mk
include flow/measure.mk
include flow/views.mk
include flow/hold.mk
include flow/cells.mk

.PHONY: model check-stitched ci signoff

# The whole sign-off of the five levels: revision B, the derivative with
# wide payload memories, the base layout, the metal-only change on the base
# and the speed grade, each with its own checks. The levels are targets of
# their own, so that make -j runs them side by side. Every step runs, and
# the target fails at the end if any of them failed. A level whose misses
# all stand in signoff/pending is named open.
SIGNOFF_OUT ?= build/signoff/fcib_tx
SIGNOFF_ECO_OUT ?= build/signoff/fcib_tx_eco1
SIGNOFF_FAST_OUT ?= build/signoff/fcib_tx_fast
SIGNOFF_WIDE_OUT ?= build/signoff/fcib_tx_wide
SIGNOFF_REVB_OUT ?= build/signoff/fcib_tx_revb
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
OWN_CHECKS = measure views-check equivalence-final scancheck-final xcheck-final
OWN_CHECKS_ECO = eco-measure eco-views-check eco-checks
OWN_CHECKS_FAST = fast-measure fast-views-check fast-checks
OWN_CHECKS_WIDE = wide-check-floorplan wide-measure wide-views-check wide-checks
OWN_CHECKS_REVB = revb-measure revb-views-check revb-checks revb-scan-plan revb-hold-budget
# the base's reasons with the change's own lockup crossing into clk_h
ECO_CROSSING_REASONS = eco/crossing_paths_layout.csv
SIGNOFF_VERDICT = python3 -c 'import json, sys; print(json.load(open(sys.argv[1] + "/report.json"))["verdict"])'

# $(call signoff_level,CONFIG,OUT,CHECKS,CHECK_ARGS): the level's failed
# steps go to OUT.failed, which the summary reads
define signoff_level
	@mkdir -p $(dir $(2)); rm -f $(2).failed; failed=""; \
	signoff run $(1) --out $(2) $(SIGNOFF_ARGS) || failed="$$failed sign-off-$$(basename $(2))"; \
	for check in $(3); do $(MAKE) --no-print-directory $$check $(4) || failed="$$failed $$check-$$(basename $(2))"; done; \
	echo "$$failed" > $(2).failed
endef

.PHONY: signoff-revb signoff-wide signoff-base signoff-eco1 signoff-fast

signoff-revb: revb-views
	$(call signoff_level,signoff/fcib_tx_revb.toml,$(SIGNOFF_REVB_OUT),$(OWN_CHECKS_REVB))

signoff-wide: wide-views
	$(call signoff_level,signoff/fcib_tx_wide.toml,$(SIGNOFF_WIDE_OUT),$(OWN_CHECKS_WIDE))

signoff-base: layout signoff-views
	$(call signoff_level,signoff/fcib_tx.toml,$(SIGNOFF_OUT),$(OWN_CHECKS))

signoff-eco1: eco-views eco-synth
	$(call signoff_level,signoff/fcib_tx_eco1.toml,$(SIGNOFF_ECO_OUT),$(OWN_CHECKS_ECO))

signoff-fast: fast-views
	$(call signoff_level,signoff/fcib_tx_fast.toml,$(SIGNOFF_FAST_OUT),$(OWN_CHECKS_FAST))

signoff: signoff-revb signoff-wide signoff-base signoff-eco1 signoff-fast
	@failed=""; open=""; \
	for out in $(SIGNOFF_REVB_OUT) $(SIGNOFF_WIDE_OUT) $(SIGNOFF_OUT) $(SIGNOFF_ECO_OUT) $(SIGNOFF_FAST_OUT); do \
	  steps=$$(cat $$out.failed 2>/dev/null) || steps=" no-record-$$(basename $$out)"; \
	  failed="$$failed$$steps"; \
	  verdict=$$($(SIGNOFF_VERDICT) $$out) || verdict=none; \
	  echo "make signoff: $$(basename $$out) $$verdict"; \
	  [ "$$verdict" = OPEN ] && open="$$open $$(basename $$out)"; \
	  [ "$$verdict" = PASS ] || [ "$$verdict" = OPEN ] || failed="$$failed verdict-$$(basename $$out)"; \
	done; \
	if [ -n "$$(echo $$failed)" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: all passed$${open:+, open with pending rows:$$open}"

model:
	$(MAKE) -C model/murphi model

check-stitched: stitch
	python3 scripts/check_floorplan.py --def $(BUILD)/3_2_stitch.def --settings flow/settings.tcl

ci:
	python3 scripts/ci.py
include eco/eco.mk
include fast/fast.mk
include wide/wide.mk
include revb/revb.mk
