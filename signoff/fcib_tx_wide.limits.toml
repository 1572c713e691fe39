# The derivative with wide payload memories: the design of release 1.2
# with each staging bank in one fakeram7_256x256. The clocks, the port
# budgets, the outline and the goals are those of fcib_tx; the memory
# powers follow the new masters.

kind = "block"
kit = "asap7"

# The requirements estimate about 48,000 placed cells. The bound is twice
# that, because synthesis settings alone move the count by half.
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# a payload bank of four 3.0 mW columns in one macro; the context keeps
# fakeram_256x64 and now takes the 1.0 mW of the other memories
[power]
macro_mw.fakeram7_256x256 = 12.0
macro_mw.fakeram_256x64 = 1.0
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

# the outline of fcib_tx, whose place in the router the derivative takes
[[goal]]
figure = "die_area_um2"
max = 64140.0

# standard-cell power on the workload at TT: release 1.1's goal
[[goal]]
figure = "cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 24.4
