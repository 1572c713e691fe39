# Equivalence of the derivative's staging unit with release 1.2's, the
# payload memories of each cut at their pins by its wrapper in wide/proof/.
# Release 1.2's unit is the reference and the derivative's is synthesised.
# Registers are free (mode replace), so the checker has to join the four
# column copies of each bank's command registers into one set.
PROOF_DIR ?= build/fcib_tx_wide/proof
PROOF_THREADS ?= 4
PROOF_BUDGET_S ?= 600
PROOF_TOP = fcib_staging_cut
PROOF_UNIT = fcib_pkg fcib_cg fcib_stg_pages fcib_stg_reader fcib_staging

# The macros' libraries are left out, so that the cut memories of the
# wrappers are built from their text and not taken as library cells.
PROOF_LIBS = $(filter-out $(CHECK_LIB_DIR)/fake%,$(CHECK_LIBS))

.PHONY: wide-staging-proof wide-staging-proof-swap

# the unit's files of a tree in the design's order, copied to a folder
define proof_copy
import json, os, shutil, sys
design, folder, names = sys.argv[1], sys.argv[2], sys.argv[3:]
with open(design) as handle:
    files = [name for name in json.load(handle)["files"] if os.path.basename(name)[:-3] in names]
missing = set(names) - {os.path.basename(name)[:-3] for name in files}
if missing:
    sys.exit(f"proof: {design} lacks {' '.join(sorted(missing))}")
os.makedirs(folder, exist_ok=True)
for name in files:
    shutil.copyfile(name, os.path.join(folder, os.path.basename(name)))
    print(os.path.join(folder, os.path.basename(name)))
endef
export PROOF_COPY := $(value proof_copy)

# what the proof compared and joined, from the checker's report and the two
# designs' command registers
define proof_summary
import json, re, sys
report, golden, candidate = sys.argv[1:4]
with open(report) as handle:
    result = json.load(handle)
comparison = result["comparison"]
counted = result["counted"]
print(f"{result['verdict']}, exit {result['exit_code']}, {result['resources']['wall_s']:.0f} s of the checker")
print(f"compare points: {comparison['compare_points_compared']} compared of {comparison['compare_points_comparable']},"
      f" {counted['outputs_compared']} of them outputs, {comparison['differences_found']} differences")
print(f"stored bits (flops and clock gates): release 1.2 {counted['stores'][0]}, derivative {counted['stores'][1]}")

with open(golden) as handle:
    golden_text = handle.read()
golden_copies = {}
for parameters, pins in re.findall(r"\\\$\w*dff\w*\s+#\((.*?)\)\s+\S+\s*\((.*?)\);", golden_text, re.S):
    name = re.search(r"\.Q\(\\(u_stg\.g_bank\[\d\]\.g_col\[\d\])\.ram_(?:ce|we|addr) \)", pins)
    if name:
        width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", parameters).group(1))
        golden_copies[name.group(1)] = golden_copies.get(name.group(1), 0) + width

with open(candidate) as handle:
    candidate_names = re.findall(r"^\s+\S+\s+\\(u_stg\.g_bank\[\d\](?:\.g_col\[\d\])?)\.ram_(?:ce|we|addr)(?:\[\d+\])?\$", handle.read(), re.M)
candidate_copies = {name: candidate_names.count(name) for name in set(candidate_names)}

if not golden_copies or not candidate_copies:
    sys.exit("proof: no command registers (ram_ce, ram_we, ram_addr) found in one of the designs")
golden_bits = sum(golden_copies.values())
candidate_bits = sum(candidate_copies.values())
print(f"command registers: release 1.2 {golden_bits} bits in {len(golden_copies)} sets,"
      f" derivative {candidate_bits} bits in {len(candidate_copies)} sets, {golden_bits - candidate_bits} joined")
endef
export PROOF_SUMMARY := $(value proof_summary)

define proof_job
input_paths:
  - ['in/narrow.v', 'in/narrow.v.boxes']
  - ['in/wide.v', 'in/narrow.v.boxes']
verilog_design1_top: $(PROOF_TOP)
verilog_design2_top: $(PROOF_TOP)
liberty_files: [$(subst $(check_space),$(check_comma) ,$(strip $(foreach lib,$(PROOF_LIBS),'$(lib)')))]
mode: replace
coarse_cells: true
golden_x: free
clock: [clk_f]
hints: ['in/stages']
threads: $(PROOF_THREADS)
budget_wall_s: $(PROOF_BUDGET_S)
report_json: proof.json
log_file: proof.log
trace_vcd: proof.vcd
endef

# $(call proof_sources,RUN) both units' files in RUN/src, release 1.2's from
# the eco tree and the derivative's from the wide tree
define proof_sources
	@rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)/in $(PROOF_DIR)/$(1)/src
	@python3 -c "$$PROOF_COPY" $(ECO_TREE)/design.json $(PROOF_DIR)/$(1)/src/narrow $(PROOF_UNIT) fcib_sram_256x64 \
	  > $(PROOF_DIR)/$(1)/src/narrow.f
	@python3 -c "$$PROOF_COPY" $(WIDE_TREE)/design.json $(PROOF_DIR)/$(1)/src/wide $(PROOF_UNIT) fcib_sram_256x256 \
	  > $(PROOF_DIR)/$(1)/src/wide.f
	@cp wide/proof/staging_narrow.sv $(PROOF_DIR)/$(1)/src/narrow/ && echo $(PROOF_DIR)/$(1)/src/narrow/staging_narrow.sv >> $(PROOF_DIR)/$(1)/src/narrow.f
	@cp wide/proof/staging_wide.sv $(PROOF_DIR)/$(1)/src/wide/ && echo $(PROOF_DIR)/$(1)/src/wide/staging_wide.sv >> $(PROOF_DIR)/$(1)/src/wide.f
endef

# $(call proof_run,RUN) reference, synthesis and the checker, whose exit
# status goes to RUN/proof.status
define proof_run
	@echo "proof $(1): reference of release 1.2's unit, log in $(PROOF_DIR)/$(1)/ref.log"
	@gatesyn ref --top $(PROOF_TOP) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) --findings $(PROOF_DIR)/$(1)/in/narrow.findings \
	  -o $(PROOF_DIR)/$(1)/in/narrow.v -f $(PROOF_DIR)/$(1)/src/narrow.f > $(PROOF_DIR)/$(1)/ref.log 2>&1 || \
	  { tail -20 $(PROOF_DIR)/$(1)/ref.log; exit 1; }
	@echo "proof $(1): synthesis of the derivative's unit, log in $(PROOF_DIR)/$(1)/synth.log"
	@gatesyn -e 'set_thread_count $(PROOF_THREADS)' \
	  'read_liberty {$(PROOF_LIBS)}' \
	  'set_design_rules -same_polarity' 'set_register_policy keep' 'set_keep_registers' 'set_reset_inputs rst_f' \
	  "read_rtl -top $(PROOF_TOP) $$(tr '\n' ' ' < $(PROOF_DIR)/$(1)/src/wide.f)" \
	  'create_clock -name clk_f -period 941 [get_ports clk_f]' \
	  'synthesize -provable -stages $(PROOF_DIR)/$(1)/in/stages' 'report_results' 'write_netlist $(PROOF_DIR)/$(1)/in/wide.v' \
	  > $(PROOF_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(PROOF_DIR)/$(1)/synth.log; exit 1; }
	$(shell mkdir -p $(PROOF_DIR))$(file > $(PROOF_DIR)/$(1).yaml,$(proof_job))
	@mv $(PROOF_DIR)/$(1).yaml $(PROOF_DIR)/$(1)/proof.yaml
	@cd "$$(realpath $(PROOF_DIR)/$(1))" && start=$$(date +%s) && \
	  timeout $$(( $(PROOF_BUDGET_S) + 60 )) eqcheck --config proof.yaml > proof.out 2>&1; status=$$?; \
	  echo $$status > proof.status; \
	  grep -E "Verdict|Found difference|diagnosis" proof.out | sed -E 's/^(\[[^]]*\] ){3}//' | head -12; \
	  echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s"
endef

wide-staging-proof: eco-tree wide-tree
	$(call proof_sources,wide)
	$(call proof_run,wide)
	@test "$$(cat $(PROOF_DIR)/wide/proof.status)" = 0 || { echo "wide-staging-proof: failed, see $(PROOF_DIR)/wide/proof.out"; exit 1; }
	@python3 -c "$$PROOF_SUMMARY" $(PROOF_DIR)/wide/proof.json $(PROOF_DIR)/wide/in/narrow.v $(PROOF_DIR)/wide/in/wide.v

# The same proof on a copy of the derivative whose bank 1 reads columns 1
# and 2 swapped. It passes only where the checker finds the difference.
PROOF_SWAP_FROM = row_rdata[64 * c + 32*s +: 32]
PROOF_SWAP_TO = row_rdata[64 * ((b == 1 \&\& (c == 1 || c == 2)) ? 3 - c : c) + 32*s +: 32]

wide-staging-proof-swap: eco-tree wide-tree
	$(call proof_sources,swap)
	@sed -i 's/$(subst [,\[,$(subst *,\*,$(PROOF_SWAP_FROM)))/$(PROOF_SWAP_TO)/' $(PROOF_DIR)/swap/src/wide/fcib_staging.sv
	@test "$$(diff $(WIDE_TREE)/rtl/fcib_staging.sv $(PROOF_DIR)/swap/src/wide/fcib_staging.sv | grep -c '^>')" = 1 || \
	  { echo "wide-staging-proof-swap: the read slicing of the derivative was not found"; exit 1; }
	@diff $(WIDE_TREE)/rtl/fcib_staging.sv $(PROOF_DIR)/swap/src/wide/fcib_staging.sv | grep '^>'
	$(call proof_run,swap)
	@test "$$(cat $(PROOF_DIR)/swap/proof.status)" = 1 && \
	  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "NOT-EQUIVALENT")' $(PROOF_DIR)/swap/proof.json || \
	  { echo "wide-staging-proof-swap: the swapped columns were not found, see $(PROOF_DIR)/swap/proof.out"; exit 1; }
	@python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["why"])' $(PROOF_DIR)/swap/proof.json
	@echo "wide-staging-proof-swap: the swapped columns fail the proof, as they must"
