# Cells that the layout adds after synthesis, by stage and cause, and a
# replay of the repair stages that names the command and limit behind each
# buffer. Both read the stage files of BUILD as they are and rebuild no
# stage. The replay works on copies in its own folder.

CELLS_DIR ?= $(BUILD)/cells
CELLS_STAGES ?= 2_1_floorplan 2_2_macros 2_3_taps 2_4_pdn 2_5_scan 2_6_spares 3_1_place 3_2_stitch \
  3_3_repair 3_4_detail 4_1_cts 4_2_timing 4_3_shift 5_1_grt 5_2_route 5_3_shift 5_4_fill 6_final
# the hold table of hold-report, where it has been made
CELLS_HOLD ?= $(BUILD)/hold/hold_buffers.tsv
CELLS_LEFS ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef))
# sign-off's placed_cells of the level, when it should be matched
CELLS_PLACED ?=
# the replays of trace-repair where they have been run
CELLS_TRACE ?= $(foreach stage,3_3_repair 4_2_timing 5_1_grt,$(if $(wildcard $(TRACE_OUT)/$(stage).cells.tsv),$(stage)=$(TRACE_OUT)/$(stage).cells.tsv))

.PHONY: added-cells trace-repair

added-cells:
	@mkdir -p $(CELLS_DIR)
	python3 scripts/added_cells.py --netlist $(BUILD)/1_synth.v $(foreach lef,$(CELLS_LEFS),--lef $(lef)) \
	  $(foreach stage,$(CELLS_STAGES),--stage $(stage)=$(BUILD)/$(stage).def) \
	  $(if $(wildcard $(CELLS_HOLD)),--hold $(CELLS_HOLD)) $(foreach trace,$(CELLS_TRACE),--trace $(trace)) \
	  $(if $(CELLS_PLACED),--placed-cells $(CELLS_PLACED)) \
	  --cells $(CELLS_DIR)/added_cells.tsv --table $(CELLS_DIR)/added_cells.rst

# TRACE_OUT is a folder of one's own, never the build folder: the replay
# saves its stage there. Each replayed DEF must hold the instances of the
# stage's own, or the target fails. On r13, 4 threads gave the instances of
# the 8-thread stage runs exactly.
TRACE_OUT ?= $(BUILD)/trace
TRACE_THREADS ?= 4
TRACE_RUNS ?= 3_2_stitch:3_3_repair:flow/repair.tcl 4_1_cts:4_2_timing:flow/timing.tcl 4_3_shift:5_1_grt:flow/grt.tcl

trace-repair:
	@mkdir -p $(TRACE_OUT)
	@for run in $(TRACE_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  cp $(BUILD)/$$1.odb $(TRACE_OUT)/$$1.odb || exit 1; \
	  rm -f $(TRACE_OUT)/$$2.cells.tsv $(TRACE_OUT)/$$2.steps.tsv; \
	  echo "trace: $$3 on a copy of $(BUILD)/$$1.odb, log in $(TRACE_OUT)/$$2.log"; \
	  if ! FLOW_BUILD=$(TRACE_OUT) FLOW_THREADS=$(TRACE_THREADS) TRACE_DIR=$(TRACE_OUT) TRACE_STAGE=$$2 TRACE_SCRIPT=$$3 \
	    $(PNR) flow/trace_repair.tcl > $(TRACE_OUT)/$$2.log 2>&1; then \
	    tail -20 $(TRACE_OUT)/$$2.log; rm -f $(TRACE_OUT)/$$2.cells.tsv; exit 1; \
	  fi; \
	  python3 scripts/added_cells.py --same $(BUILD)/$$2.def $(TRACE_OUT)/$$2.def || exit 1; \
	done
