# Revision B: the design of release 1.2, laid out anew with the area and
# power that release 1.2's flow spent taken back. The clocks, the port
# budgets, the outline, the memory powers and the goals are those of
# fcib_tx, with two goals of its own at the end.

kind = "block"
kit = "asap7"

# The requirements estimate about 48,000 placed cells. The bound is twice
# that, because synthesis settings alone move the count by half.
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# payload and context memories share the master fakeram_256x64, so all 20
# are counted at the payload's 3.0 mW, 8 mW above the specified total.
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x34 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

# functional clocks
[[timing.clock]]
name = ["clk_f"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_h*"]
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = ["clk_q*"]
modes = ["func"]
period_ns = 3.7648
uncertainty_ns = [0.008, 0.110]

[[timing.clock]]
name = ["clk_ring*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift from the clk_f pin takes the setup uncertainty of the other
# 100 MHz clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# fc ingress, west edge, clk_h
[[timing.port]]
name = ["fc_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

# ib egress and credits, notch edges, clk_f
[[timing.port]]
name = ["ib_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# descriptors, south edge, clk_q
[[timing.port]]
name = ["dsc_*"]
modes = ["func"]
input_ns = [0.0, 2.070]
output_ns = [0.0, 2.070]

# register ring, south edge, clk_ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.000]
output_ns = [0.0, 5.000]

# scan shift at 100 MHz gets the ring's budget, the other 100 MHz interface
# on the south edge
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.000]
output_ns = [0.0, 5.000]

# drivers and loads
[[timing.port]]
name = ["dsc_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput, from the bench line 'FIGURE clkf_cycles_per_frame N'
[[goal]]
figure = "bench_clkf_cycles_per_frame"
max = 66.0

# worst credit return to released beat, from 'FIGURE credit_to_beat_cycles N'
[[goal]]
figure = "bench_credit_to_beat_cycles"
max = 5.0

# the outline of fcib_tx, whose place in the router revision B takes
[[goal]]
figure = "die_area_um2"
max = 64140.0

# standard-cell power on the workload at TT: r13's 21.98 mW less about
# half the hold buffers' share of combinational power (0.24 mW) and 0.15 mW
# of sizing above a 50 ps setup floor, with 0.1 mW for a rebuilt tree
[[goal]]
figure = "cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 21.7

# routed cells with the spares: 47,462 after synthesis, about 5,500 added
# besides hold buffers once scan_en is timed as shift mode does (r19 5,126,
# r22 6,009), and at most 2,000 hold buffers
[[goal]]
figure = "placed_cells"
max = 55000.0
