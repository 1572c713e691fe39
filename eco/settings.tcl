# Release 1.2's change, laid out with the base's settings and these.

# The change's clk_q tree comes out about 14 ps later than the base's, and
# the clk_f root chain that the tree stage builds to meet it put the latest
# clk_f register at 366.6 ps at SS. On extracted wires the chain is cut back
# while the latest clk_f register is later than this and the clk_f mean
# later than both divided trees' (flow/tree_balance.tcl).
set routed_insertion_target 345
