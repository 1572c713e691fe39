include = "signoff/fcib_tx_wide.limits.toml"
design = "build/fcib_tx_wide/tree/design.json"

# the derivative's copy of the sources, its synthesis and its layout
[files]
synth = "build/fcib_tx_wide/1_synth.v"
def = "build/fcib_tx_wide/6_final.def"
gds = "build/fcib_tx_wide/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wide/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wide/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

# the kit's model of this one has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan ports have no function in func mode, but the flow's SDC gives them the
# shift budget's half so that no endpoint is left unconstrained
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# packets are whole 4-byte words, so a last beat's length is a multiple of 4
[[allow]]
what = "constant_output"
names = ["ib_bytes[0]", "ib_bytes[1]"]
reason = "packet lengths are multiples of 4 bytes, so the two low bits are always 0"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkrst.u_rst_sync.stage"]
modes = ["func"]
reason = "rst_n asserts and releases through a three-stage synchroniser in clk_f"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring.u_rst_ring_sync.stage"]
modes = ["func"]
reason = "rst_ring_n asserts and releases through a two-stage synchroniser in clk_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.config_request", "u_ring.u_node.snapshot_request"]
stages = 2
gated_by = ["u_clkrst.rst_q"]
reason = "request levels of the ring's four-phase handshakes into clk_q, where two stages settle for 3.66 ns; the clk_q domain reset clears both stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_engine.config_ack", "u_ring.u_engine.snapshot_ack", "u_ring.u_engine.core_up"]
stages = 2
reason = "acknowledge levels and the core's reset state into clk_ring, where two stages settle for 9.9 ns"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.config_hold_enable", "u_ring.u_node.config_hold_slid", "u_ring.u_node.config_hold_pkey", "u_ring.u_node.config_hold_quiet"]
to = ["u_ring.u_engine.cfg_enable", "u_ring.u_engine.cfg_slid", "u_ring.u_engine.cfg_pkey", "u_ring.u_engine.cfg_fc_err"]
reason = "configuration held stable while the request is open, loaded in clk_q when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_frames_in.snapshot", "u_ring.u_packets_out.snapshot", "u_ring.u_drops.snapshot", "u_ring.u_errors.snapshot"]
to = ["u_ring.u_node.frames_in", "u_ring.u_node.packets_out", "u_ring.u_node.drops", "u_ring.u_node.errors"]
reason = "counter snapshots held stable from the acknowledge until the next request, loaded in clk_ring when the synchronised acknowledge rises"

# the stitched chains end where placement puts them, here on a clk_ring flop
[[crossing]]
scheme = "other"
from = ["u_ring.u_node.config_hold_slid"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out has no function in func mode; shift mode clocks every chain from the clk_f pin"

# DR-15: rst_n asserted while a counter snapshot read is open, swept across
# the read so that some resets fall between the acknowledge and the capture
[[extra_bench]]
top = "fcib_snapshot_reset_tb"
files = ["tests/bench/fcib_snapshot_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# XFER_RDY frames whose optional headers end 8 bytes before a beat boundary,
# so that the reserved IU bytes open a beat after DATA_RO and BURST_LEN
[[extra_bench]]
top = "fcib_xfer_fields_tb"
files = ["tests/bench/fcib_xfer_fields_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# other nodes' requests fed back to back through ring resets at every phase,
# and requests for this node in the first cycles after each release
[[extra_bench]]
top = "fcib_ring_reset_tb"
files = ["tests/bench/fcib_ring_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# SENDs while SEND_DONEs wait at a stalled dsc_out, so a credit returns only
# when its SEND_DONE transfers and a SEND beyond the eighth gets NO_CREDIT
[[extra_bench]]
top = "fcib_send_credit_tb"
files = ["tests/bench/fcib_send_credit_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# scan shift and capture in test mode from power-up under the RTL's assertions,
# the second run from random register contents as at a real power-up
[[extra_bench]]
top = "fcib_testmode_assert_tb"
files = ["tests/bench/fcib_testmode_assert_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2"]

# the level's copy of the locked bench on own cases (tests/gen_cases.py):
# frames with DF_CTL bits 7, 3 and 2 set, which name no header, handled as
# with them at 0, and bit 6 refusing a frame whatever the other bits are (case
# df_ctl); the ingress pages filled from reset and again after each kind of
# frame that is refused or dropped, which must take as many frames (case
# refused_pages)
[[extra_bench]]
top = "fcib_tx_tb"
files = ["build/fcib_tx_wide/tree/tb/fcib_tb_fc_mac.sv", "build/fcib_tx_wide/tree/tb/fcib_tb_cmd_proc.sv",
         "build/fcib_tx_wide/tree/tb/fcib_tb_link.sv", "build/fcib_tx_wide/tree/tb/fcib_tb_ib_check.sv",
         "build/fcib_tx_wide/tree/tb/fcib_tb_dsc_check.sv", "build/fcib_tx_wide/tree/tb/fcib_tb_ring.sv",
         "build/fcib_tx_wide/tree/tb/fcib_tb_reset.sv", "build/fcib_tx_wide/tree/tb/fcib_tx_tb.sv"]
plusargs = ["+test=df_ctl", "+test=refused_pages"]

[[rebuilt]]
committed = "views/wide/fcib_tx.lef"
built = "build/fcib_tx_wide/views/fcib_tx.lef"

[[rebuilt]]
committed = "views/wide/fcib_tx_SS.lib"
built = "build/fcib_tx_wide/views/fcib_tx_SS.lib"

[[rebuilt]]
committed = "views/wide/fcib_tx_FF.lib"
built = "build/fcib_tx_wide/views/fcib_tx_FF.lib"

[[rebuilt]]
committed = "views/wide/fcib_tx_TT.lib"
built = "build/fcib_tx_wide/views/fcib_tx_TT.lib"

[[rebuilt]]
committed = "views/wide/fcib_tx_shift_SS.lib"
built = "build/fcib_tx_wide/views/fcib_tx_shift_SS.lib"

[[rebuilt]]
committed = "views/wide/fcib_tx_shift_FF.lib"
built = "build/fcib_tx_wide/views/fcib_tx_shift_FF.lib"

[[rebuilt]]
committed = "views/wide/fcib_tx.v"
built = "build/fcib_tx_wide/views/fcib_tx.v"

[[rebuilt]]
committed = "views/wide/fcib_tx.sdc"
built = "build/fcib_tx_wide/views/fcib_tx.sdc"

[[rebuilt]]
committed = "views/wide/fcib_tx_shift.sdc"
built = "build/fcib_tx_wide/views/fcib_tx_shift.sdc"
