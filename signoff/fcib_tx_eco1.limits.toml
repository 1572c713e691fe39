# The metal-only change of release 1.2 is held to the same limits as
# the base design, fcib_tx, whose routed database it starts from.

kind = "block"
kit = "asap7"

# The requirements estimate about 48,000 placed cells. The bound is twice
# that, because synthesis settings alone move the count by half. The trial
# synthesis at NUM_QP 32 gave 60,301 cells, well inside it.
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

# Outline at RTL freeze: 53% utilisation of the L. The routed design of the
# frozen RTL holds 26,713 um2 of cells, taps and macros, so the L needs
# 50,400 um2 of core. With the 2.16 um core margin and the notch of 45% of
# the width by 40% of the height, its bounding box is 64,140 um2.
[[goal]]
figure = "die_area_um2"
max = 64140.0
