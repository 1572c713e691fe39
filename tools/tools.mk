# How each step's tool is called. Every step runs from the project's root.

FLOW_THREADS ?= 8
export FLOW_THREADS

# synthesis: gatesyn, on the Tcl script beside this file
SYNTH_TOOL = gatesyn
SYNTH = SYNTH_THREADS=$(FLOW_THREADS) $(SYNTH_TOOL) tools/synth.tcl

# floorplan, placement and repair: laypnr, on the flow's OpenROAD scripts
PNR_TOOL = laypnr
PNR = $(PNR_TOOL) -exit

# timing repair on routed wires, a step of laypnr's own
ROUTED_REPAIR_HOOK = tools/routed_repair.tcl
export ROUTED_REPAIR_HOOK

# pictures: OpenROAD's own viewer, since laypnr draws none
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# each unit synthesised on its own, to compare with the units traced in the
# whole netlist: module, clock, period and setup uncertainty (ps)
UNIT_SYNTH_DIR = $(BUILD)/units
UNIT_SYNTH_RUNS = fcib_clkrst:clk_f:941.176:30 fcib_ingress:clk_h:1882.353:55 \
  fcib_staging:clk_f:941.176:30 fcib_xqe:clk_q:3764.706:110 fcib_pktbld:clk_f:941.176:30 \
  fcib_egress:clk_f:941.176:30 fcib_ring:clk_ring:10000:300

.PHONY: unit-synth
unit-synth:
	@mkdir -p $(UNIT_SYNTH_DIR)
	@for run in $(UNIT_SYNTH_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  SYNTH_THREADS=$(FLOW_THREADS) SYNTH_NETLIST=$(UNIT_SYNTH_DIR)/$$1.v SYNTH_RTL="$(RTL_FILES)" \
	    $(SYNTH_TOOL) tools/unit_synth.tcl $$1 $$2 $$3 $$4 > $(UNIT_SYNTH_DIR)/$$1.log 2>&1 || \
	    { tail -20 $(UNIT_SYNTH_DIR)/$$1.log; exit 1; }; \
	  echo "$$1: $$(grep -E '^(cells|registers) ' $(UNIT_SYNTH_DIR)/$$1.log | tr '\n' ' ' | sed 's/ $$//')"; \
	done
include tools/proof.mk
