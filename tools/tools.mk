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
