# The 1,168.75 MHz speed grade: the design of release 1.2 with clk_f at
# 11 times the 106.25 MHz reference, where fcib_tx runs at 10 times. The
# outline, the port delays, the other limits and the goals are those of
# fcib_tx; clocks, memory power and the cell power goal follow the clock.

kind = "block"
kit = "asap7"

# The requirements estimate about 48,000 placed cells. The bound is twice
# that, because synthesis settings alone move the count by half.
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# the requirements' memory powers at 1,062.5 MHz, times 1.1 for the faster
# clock; payload and context memories share fakeram_256x64
[power]
macro_mw.fakeram_256x64 = 3.3
macro_mw.fakeram7_256x34 = 1.1
macro_mw.fakeregfile_64x64 = 1.1

# functional clocks; jitter and margin keep their values
[[timing.clock]]
name = ["clk_f"]
modes = ["func"]
period_ns = 0.85562
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_h*"]
modes = ["func"]
period_ns = 1.71124
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = ["clk_q*"]
modes = ["func"]
period_ns = 3.42248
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

# Outside delays keep their values: the neighbours' clock to output and
# the wires between do not shrink with the period.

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

# the outline of fcib_tx, whose place in the router the grade takes
[[goal]]
figure = "die_area_um2"
max = 64140.0

# standard-cell power on the workload at TT: release 1.1's 24.4 mW, times
# 1.1 for the faster clock
[[goal]]
figure = "cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 26.84
