CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 4
CHECK_TOP = fcib_tx
CHECK_MODELS = $(sort $(wildcard models/*.sv))
CHECK_CHAINS = $(shell sed -n 's/^set scan_chain_count //p' flow/settings.tcl)

# slow-corner libraries as synthesis reads them, the memories last
CHECK_MACROS ?= fakeram_256x64 fakeram7_256x34 fakeregfile_64x64
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_lib = $(firstword $(sort $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(1)_$(2)_SS_nldm_*.lib*)))
CHECK_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(call check_lib,$(group),LVT)) \
  $(foreach group,AO INVBUF SEQ,$(call check_lib,$(group),SLVT)) \
  $(foreach group,INVBUF SEQ,$(call check_lib,$(group),RVT)) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)

.PHONY: equivalence equivalence-place equivalence-stitch equivalence-detail equivalence-final xcheck xcheck-rtl xcheck-synth xcheck-final scancheck scancheck-final randomstart

# a layout checkpoint as a netlist: $(call check_netlist,STAGE,OUTPUT,PORTS TO REMOVE,OPTIONS)
define check_netlist
	@mkdir -p $(dir $(2))
	@echo "netlist of $(1) to $(2)"
	@NETLIST_ODB=$(BUILD)/$(1).odb NETLIST_V=$(2:.v=_full.v) laypnr -exit scripts/write_netlist.tcl \
	  > $(2:.v=_write.log) 2>&1 || { tail -20 $(2:.v=_write.log); exit 1; }
	@python3 scripts/netlist_copy.py $(2:.v=_full.v) $(2) --top $(CHECK_TOP) $(foreach port,$(3),--remove-port $(port)) $(4)
endef

# equivalence
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real eq folder with its inputs in eq/in. Paired
# by name, it left most registers without a partner, so they are free here
# (mode replace) and the synthesis stages relate them.
EQ_DIR = $(CHECKS_BUILD)/eq
EQ_BUDGET_S ?= 420

define eq_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$(1).v', 'in/ref.v.boxes']
verilog_design1_top: $(CHECK_TOP)
verilog_design2_top: $(CHECK_TOP)
liberty_files: [$(subst $(check_space),$(check_comma) ,$(strip $(foreach lib,$(CHECK_LIBS),'$(lib)')))]
mode: replace
coarse_cells: true
golden_x: free
clock: [clk_f, clk_ring]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $(CHECK_THREADS)
budget_wall_s: $(EQ_BUDGET_S)
report_json: $(1).json
log_file: $(1).log
endef
check_comma := ,
check_space := $(subst ,, )

# After placement the flow hands flops of one gate group to the slice gate
# nearest them, which the checker cannot follow. The copies that it reads
# hang each gated flop on its gate of synthesis again, once the script has
# found every gate of the group on the same clock, enable and scan enable,
# the enables compared as functions of the cells' libraries.

# Synthesis runs again with its inner stages kept as hints. The stages do
# not change the netlist, which must match the one that the layout took.
$(EQ_DIR)/in/synth.v: $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages $@
	@echo "eqcheck: synthesis with its stages, log in $(EQ_DIR)/synth.log"
	@SYNTH_THREADS=$(CHECK_THREADS) SYNTH_NETLIST=$@ SYNTH_RTL="$(RTL_FILES)" gatesyn \
	  -e 'rename synthesize synthesize_plain' \
	  'proc synthesize {args} {synthesize_plain -stages $(@D)/stages {*}$$args}' \
	  'source tools/synth.tcl' > $(EQ_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(EQ_DIR)/synth.log; exit 1; }

$(EQ_DIR)/in/ref.v: $(RTL_FILES)
	@mkdir -p $(@D)
	@echo "eqcheck: reference, log in $(EQ_DIR)/ref.log"
	@gatesyn ref --top $(CHECK_TOP) $(foreach lib,$(CHECK_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { rm -f $@; tail -20 $(EQ_DIR)/ref.log; exit 1; }

# $(call eq_run,NAME,STAGE)
define eq_run
	@cmp -s $(EQ_DIR)/in/synth.v $(BUILD)/1_synth.v || { echo "eqcheck: $(BUILD)/1_synth.v is not the synthesis of this RTL"; exit 1; }
	$(call check_netlist,$(2),$(EQ_DIR)/in/$(1).v,scan_out,--gates-of $(BUILD)/1_synth.v $(foreach lib,$(filter-out %.lib,$(CHECK_LIBS)),--liberty $(lib)))
	$(file > $(EQ_DIR)/$(1).yaml,$(call eq_job,$(1)))
	@cd "$$(realpath $(EQ_DIR))" && rm -f $(1).json $(1).log && start=$$(date +%s) && \
	  timeout $$(( $(EQ_BUDGET_S) + 60 )) eqcheck --config $(1).yaml > $(1).out 2>&1; status=$$?; \
	  grep -E "Verdict|diagnosis" $(1).out | sed 's/^.*\] //' | head -12; \
	  echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status
endef

equivalence-place: place $(EQ_DIR)/in/synth.v $(EQ_DIR)/in/ref.v
	$(call eq_run,place,3_1_place)

equivalence-stitch: stitch $(EQ_DIR)/in/synth.v $(EQ_DIR)/in/ref.v
	$(call eq_run,stitch,3_2_stitch)

equivalence-detail: detail $(EQ_DIR)/in/synth.v $(EQ_DIR)/in/ref.v
	$(call eq_run,detail,3_4_detail)

# the routed netlist, against the same reference, with scan held off
equivalence-final: final $(EQ_DIR)/in/synth.v $(EQ_DIR)/in/ref.v
	$(call eq_run,final,6_final)

equivalence: equivalence-place equivalence-stitch equivalence-detail

# four-state reset simulation
SIM_DIR = $(CHECKS_BUILD)/sim
XCHECK_RESET_MARGIN ?= 0

$(SIM_DIR)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# $(call xcheck_run,NAME,DESIGN FILES)
define xcheck_run
	@poppy sim -nospecify --threads $(CHECK_THREADS) --top fcib_tx_xcheck_tb --seed 1 \
	  tb/fcib_tx_xcheck_tb.sv $(2) $(CHECK_MODELS) -v $(SIM_DIR)/cells.v \
	  +reset_margin=$(XCHECK_RESET_MARGIN) > $(SIM_DIR)/xcheck_$(1).log 2>&1; status=$$?; \
	  grep "^XCHECK" $(SIM_DIR)/xcheck_$(1).log; \
	  [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(SIM_DIR)/xcheck_$(1).log || \
	  { grep -i -m 5 "error" $(SIM_DIR)/xcheck_$(1).log; echo "xcheck $(1): failed, log in $(SIM_DIR)/xcheck_$(1).log"; exit 1; }
endef

xcheck-rtl: $(SIM_DIR)/cells.v
	$(call xcheck_run,rtl,$(RTL_FILES))

xcheck-synth: synth $(SIM_DIR)/cells.v
	$(call xcheck_run,synth,$(BUILD)/1_synth.v)

xcheck: xcheck-rtl xcheck-synth

# scan shift simulation
# $(call scan_run,NAME,STAGE)
define scan_run
	$(call check_netlist,$(2),$(SIM_DIR)/$(1).v,)
	python3 scripts/scan_chains.py $(SIM_DIR)/$(1).v $(SIM_DIR)/chains_$(1).hex --chains $(CHECK_CHAINS) \
	  --report $(BUILD)/3_2_stitch.log
	@poppy sim -nospecify --threads $(CHECK_THREADS) --top fcib_tx_scan_tb --seed 1 \
	  tb/fcib_tx_scan_tb.sv $(SIM_DIR)/$(1).v $(CHECK_MODELS) -v $(SIM_DIR)/cells.v \
	  +chains=$(SIM_DIR)/chains_$(1).hex > $(SIM_DIR)/scancheck_$(1).log 2>&1; status=$$?; \
	  grep "^SCAN" $(SIM_DIR)/scancheck_$(1).log; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SIM_DIR)/scancheck_$(1).log || \
	  { grep -i -m 5 "error" $(SIM_DIR)/scancheck_$(1).log; echo "scancheck $(1): failed, log in $(SIM_DIR)/scancheck_$(1).log"; exit 1; }
endef

scancheck: stitch $(SIM_DIR)/cells.v
	$(call scan_run,stitch,3_2_stitch)

scancheck-final: final $(SIM_DIR)/cells.v
	$(call scan_run,final,6_final)

# the four-state reset simulation on the routed netlist
xcheck-final: final $(SIM_DIR)/cells.v
	$(call check_netlist,6_final,$(SIM_DIR)/final_x.v,)
	$(call xcheck_run,final,$(SIM_DIR)/final_x.v)

# the reset runs of the bench, each from random two-state starts of the design
# From a random start this simulator's $past at the first edges of a clock
# is not the register's start value, so snapshot_held fails there (471 and
# 3297 ps in start 2, before reset). The design's assertions are dropped in
# these runs; sign-off's reset_timing run keeps them from a random start.
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
RANDOM_STARTS ?= 1 2 3
RANDOM_RUNS = reset_timing:2 resets:1
# Runs that stand open in signoff/pending: such a run passes here only when
# every error it prints is the listed one, and fails once it passes, so that
# the row is taken out. None stands open now.
RANDOM_OPEN ?=
RANDOM_OPEN_ERROR ?= ^ERROR [0-9.]+ ns ring: word [0-9a-f]+ lost$$

randomstart: $(SIM_DIR)/cells.v
	@failed=0; \
	for start in $(RANDOM_STARTS); do for run in $(RANDOM_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_DIR)/randomstart_$${test}_$$start.log; \
	  poppy sim --threads $(CHECK_THREADS) --top fcib_tx_tb --seed $$start \
	    --two-state=random:$$start --two-state-module $(CHECK_TOP) --two-state-no-assert \
	    $(RTL_FILES) $(CHECK_MODELS) $(BENCH_FILES) -v $(SIM_DIR)/cells.v +test=$$test +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "randomstart $$test, start $$start: BENCH PASS"; \
	    case " $(RANDOM_OPEN) " in *" $$test "*) echo "randomstart $$test, start $$start: passes, but stands open: take it out of RANDOM_OPEN and signoff/pending"; failed=1;; esac; \
	  elif case " $(RANDOM_OPEN) " in *" $$test "*) true;; *) false;; esac && [ $$status -eq 0 ] && \
	       grep -q '^BENCH FAIL' $$log && grep '^ERROR' $$log | grep -qE '$(RANDOM_OPEN_ERROR)' && \
	       ! grep '^ERROR' $$log | grep -qvE '$(RANDOM_OPEN_ERROR)'; then \
	    echo "randomstart $$test, start $$start: open, fails only with the listed error: $$(grep -m 1 '^ERROR' $$log)"; \
	  else \
	    grep -m 5 -i "error" $$log; echo "randomstart $$test, start $$start: failed (exit $$status), log in $$log"; failed=1; \
	  fi; \
	done; done; \
	exit $$failed

include tools/mutants.mk
include tools/verif.mk
