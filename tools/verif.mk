# own runs beside the locked bench, built as sign-off builds it
VERIF_BUILD ?= build/verif
VERIF_THREADS ?= 3
VERIF_CELLS = $(SIM_DIR)/cells.v
BENCH_BUILD = poppy verilate --binary --timing -Wno-fatal -j $(VERIF_THREADS) --top-module {top} \
  --timescale {timescale} --Mdir {dir} -f {files} -v $(abspath $(VERIF_CELLS))
BENCH_EXE = {dir}/V{top}

.PHONY: port-compare

# every run of the bench and of the extra benches on the release 1.0 RTL and
# on this tree's, every run of the bench on this tree's RTL and on the
# patched copy's, every run of the locked, the grade's and the extra
# benches on the patched copy's RTL and the grade's at the grade's period,
# and every run of the locked, the derivative's and its extra benches on the
# patched copy's RTL and the derivative's at the patched copy's period, with
# QUIET at 0 and at 1, outputs compared
COMPARE_REFERENCE ?= baa8b6a
COMPARE_ECO_DESIGN ?= $(ECO_TREE)/design.json
COMPARE_GRADE_DESIGN ?= $(FAST_TREE)/design.json
COMPARE_WIDE_DESIGN ?= $(WIDE_TREE)/design.json
COMPARE_LISTED ?= tests/compare/listed_pairs.txt
COMPARE_OPTIONS ?=

port-compare: $(VERIF_CELLS) eco-tree fast-tree wide-tree
	python3 scripts/compare_ports.py --build '$(BENCH_BUILD)' --executable '$(BENCH_EXE)' \
	  --reference $(COMPARE_REFERENCE) --extra signoff/fcib_tx.toml --eco-design $(COMPARE_ECO_DESIGN) \
	  --grade-design $(COMPARE_GRADE_DESIGN) --grade-extra signoff/fcib_tx_fast.toml \
	  --wide-design $(COMPARE_WIDE_DESIGN) --wide-extra signoff/fcib_tx_wide.toml --listed $(COMPARE_LISTED) \
	  --out $(VERIF_BUILD)/compare --jobs $(VERIF_THREADS) $(COMPARE_OPTIONS)

# DR-15: the own bench that resets the engine under an open snapshot read
.PHONY: snapshot-reset
SNAPSHOT_OPTIONS ?=

snapshot-reset: $(VERIF_CELLS)
	python3 scripts/extra_bench.py --build '$(BENCH_BUILD)' --executable '$(BENCH_EXE)' \
	  --top fcib_snapshot_reset_tb --out $(VERIF_BUILD)/snapshot_reset $(SNAPSHOT_OPTIONS)

# XFER_RDY frames with a beat after DATA_RO and BURST_LEN, against the
# READ Requests that they give
.PHONY: xfer-fields
XFER_FIELDS_OPTIONS ?=

xfer-fields: $(VERIF_CELLS)
	python3 scripts/extra_bench.py --build '$(BENCH_BUILD)' --executable '$(BENCH_EXE)' \
	  --top fcib_xfer_fields_tb --out $(VERIF_BUILD)/xfer_fields $(XFER_FIELDS_OPTIONS)

# other nodes' requests split by a ring reset, and requests for this node
# right after its release
.PHONY: ring-reset
RING_RESET_OPTIONS ?=

ring-reset: $(VERIF_CELLS)
	python3 scripts/extra_bench.py --build '$(BENCH_BUILD)' --executable '$(BENCH_EXE)' \
	  --top fcib_ring_reset_tb --out $(VERIF_BUILD)/ring_reset $(RING_RESET_OPTIONS)

# SEND credits against SEND_DONEs that wait at a stalled dsc_out
.PHONY: send-credit
SEND_CREDIT_OPTIONS ?=

send-credit: $(VERIF_CELLS)
	python3 scripts/extra_bench.py --build '$(BENCH_BUILD)' --executable '$(BENCH_EXE)' \
	  --top fcib_send_credit_tb --out $(VERIF_BUILD)/send_credit $(SEND_CREDIT_OPTIONS)

# scan shift and capture in test mode, under the RTL's assertions, which the
# build evaluates without an option of its own
.PHONY: testmode-assert
TESTMODE_ASSERT_OPTIONS ?=

testmode-assert: $(VERIF_CELLS)
	python3 scripts/extra_bench.py --build '$(BENCH_BUILD)' --executable '$(BENCH_EXE)' \
	  --top fcib_testmode_assert_tb --out $(VERIF_BUILD)/testmode_assert $(TESTMODE_ASSERT_OPTIONS)

# the locked bench on the own cases: df_ctl, frames with the DF_CTL bits that
# name no header set, and frames that bit 6 refuses; refused_pages, the
# ingress pages filled from reset and after each kind of refused or dropped
# frame
.PHONY: own-cases
OWN_CASES_OPTIONS ?=

own-cases: $(VERIF_CELLS)
	python3 scripts/extra_bench.py --build '$(BENCH_BUILD)' --executable '$(BENCH_EXE)' \
	  --top fcib_tx_tb --out $(VERIF_BUILD)/own_cases $(OWN_CASES_OPTIONS)

# enable duty of each clock gate over the workload run
.PHONY: gate-duty
DUTY_OPTIONS ?=

gate-duty: $(VERIF_CELLS)
	python3 scripts/gate_duty.py --build '$(BENCH_BUILD)' --executable '$(BENCH_EXE)' \
	  --out $(VERIF_BUILD)/gate_duty $(DUTY_OPTIONS)
