# Equivalence of a surviving mutant with the RTL: the mutation in
# tests/cases/mutants/NAME.patch is applied to a copy of rtl/ and models/,
# synthesised, and proved against the reference of the unchanged RTL, with
# registers free and both designs taken from their reset on.
MUTANT_DIR = $(CHECKS_BUILD)/mutants
MUTANT_BUDGET_S ?= 600
MUTANT_CASES = tests/cases/mutants
MUTANT_LIBS_ALL = $(CHECK_LIBS)
MUTANT_LIBS_NO_RF = $(filter-out %/fakeregfile_64x64.lib,$(CHECK_LIBS))

# queue_count[1] inverted: staging with the reset sequencer that gives its phases
m05_queue_count_TOP = fcib_stg_proof
m05_queue_count_SOURCES = $(MUTANT_CASES)/fcib_stg_proof.sv
m05_queue_count_LIBS = $(MUTANT_LIBS_ALL)
m05_queue_count_JOB = clock: [clk_f]|reset: {rst_n: 0}|reset_cycles: 64

# qps_re stuck at 1: the engine with the model of its register file, which
# must be logic here because the mutation sits on a pin of the macro
m20_qps_re_TOP = fcib_xqe -G NUM_QP=32
m20_qps_re_SOURCES = models/fakeregfile_64x64.sv
m20_qps_re_LIBS = $(MUTANT_LIBS_NO_RF)
m20_qps_re_JOB = clock: [clk_q]|reset: {rst_q: 1}|reset_cycles: 8|unset_registers: chosen_after_reset

MUTANT_NAMES = m05_queue_count m20_qps_re

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_NAMES))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_NAMES))

# $(call mutant_files,ROOT) the design's sources under ROOT
mutant_files = $(addprefix $(1)/,$(RTL_FILES))

$(addprefix mutant-proof-,$(MUTANT_NAMES)): mutant-proof-%:
	@rm -rf $(MUTANT_DIR)/$* && mkdir -p $(MUTANT_DIR)/$*/in $(MUTANT_DIR)/$*/copy
	@cp -r rtl models $(MUTANT_DIR)/$*/copy/
	@patch -s -p1 -d $(MUTANT_DIR)/$*/copy < $(MUTANT_CASES)/$*.patch
	@echo "$*: reference of the RTL, log in $(MUTANT_DIR)/$*/ref.log"
	@gatesyn ref --top $($*_TOP) $(foreach lib,$($*_LIBS),--lib $(lib)) --findings $(MUTANT_DIR)/$*/in/ref.findings \
	  -o $(MUTANT_DIR)/$*/in/ref.v $($*_SOURCES) $(RTL_FILES) > $(MUTANT_DIR)/$*/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/ref.log; exit 1; }
	@echo "$*: synthesis of the mutant, log in $(MUTANT_DIR)/$*/synth.log"
	@gatesyn --top $($*_TOP) $(foreach lib,$($*_LIBS),--lib $(lib)) --period 941 --same-polarity --registers keep --provable \
	  --threads $(CHECK_THREADS) --stages $(MUTANT_DIR)/$*/in/stages -o $(MUTANT_DIR)/$*/in/mutant.v \
	  $(patsubst models/%,$(MUTANT_DIR)/$*/copy/models/%,$($*_SOURCES)) $(call mutant_files,$(MUTANT_DIR)/$*/copy) \
	  > $(MUTANT_DIR)/$*/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/synth.log; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(firstword $($*_TOP))"; \
	  echo "verilog_design2_top: $(firstword $($*_TOP))"; \
	  echo "liberty_files: [$(subst $(check_space),$(check_comma) ,$(strip $(foreach lib,$($*_LIBS),'$(lib)')))]"; \
	  echo "mode: reset"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: free"; \
	  echo "$($*_JOB)" | tr '|' '\n'; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	  echo "report_json: proof.json"; \
	  echo "log_file: proof.log"; \
	  echo "trace_vcd: proof.vcd"; } > $(MUTANT_DIR)/$*/proof.yaml
	@cd "$$(realpath $(MUTANT_DIR)/$*)" && start=$$(date +%s) && \
	  timeout $$(( $(MUTANT_BUDGET_S) + 60 )) eqcheck --config proof.yaml > proof.out 2>&1; status=$$?; \
	  grep -E "Verdict|Found difference|diagnosis" proof.out | sed 's/^.*\] //' | head -12; \
	  echo "eqcheck $*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status
