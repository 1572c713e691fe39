# revision B: release 1.2's function, laid out anew

# design
set design_sdc constraints/revb/fcib_tx.sdc

# scan chains
# The chains start at the flops nearest their scan_in pins, which all sit
# together on the south edge, so each chain leaves its pin on a short wire.
set scan_chain_plan fan

# Once the tree stands, each run of direct SI hops follows it: flops of one
# leaf together and leaves in branch order. Stitched before the tree, 378 of
# the 394 scan SI hold ends of trial t11 hopped between leaves.
set scan_reorder_after_tree 1

# clock tree
# The fc_ input registers stand along the west edge at the far end of the
# clk_h tree, and the dsc_ input registers on the clk_q tree, while shift
# mode times every input against the mean clk_f arrival: in r13 their
# inputs held 1,240 of the 3,518 hold buffers. They take a master of their
# own, whose clock pin the tree stage gives an insertion delay, so that the
# tree clocks them ahead of the rest of their trees. At 30 ps (slow corner)
# as in release 1.4 the fc_ class kept 753 buffers (t3), at 45 ps 429 (t6).
set early_port_registers {{fc_* dsc_*} SDFHx1_ASAP7_75t_SL {SS 45 FF 30}}

# Clusters of the leaves span up to 100 um. With the builder's own bound
# the trees took 489 buffers against r13's 325, and the latest divided tree
# came 18 ps later (t11).
set clock_tree_options {-sink_clustering_max_diameter 100}

# The root chain of clk_f is aimed at the divided trees with the placement
# estimate, which puts clk_f about 13 ps early against routing (t3: 356.2
# ps at the slow corner). On extracted wires the chain is cut back until
# the latest clk_f register is clocked within this time.
set routed_insertion_target 345

# Where clk_f still comes later than both divided trees on extracted wires,
# a buffer ahead of the divider flops brings the divided trees to it in the
# functional mode (t12: clk_f mean 299.7 ps against 284.6 and 282.8 ps).
set divider_balance_step 14

# global route
# The setup repair on global routes also pads hold in that view, which puts
# the clk_f and clk_h trees 10 to 30 ps late against clk_q: in r13 it added
# 759 hold buffers, and 1,509 in t1. Setup met there with 10 ps in hand in
# t1, and the routed repair takes setup and hold on extracted wires.
set grt_setup_repair 0

# hold
# Hold is repaired once, on extracted wires of the routed trees, and not on
# the placement estimate, which the routed balance above changes by up to
# 22 ps a tree: t10 added 2,491 hold buffers in all, against 2,792 when the
# timing and shift stages repaired hold first.
set placement_hold_repair 0

# The setup repairs after placement and after the tree also buffer hold
# ends that miss on the estimate: 32 buffers on memory inputs under ideal
# clocks, whose hold the tree's memory lead meets, and 62 in the timing
# stage (trial t4 of r25). They come out after the timing stage's setup
# repair, and the routed repair adds what the extracted wires need.
set setup_repair_keeps_hold 0

# In shift mode every input is timed against the register nearest the mean
# clock arrival of the whole block, most of which is clk_f, and the divided
# trees take clk_f through the bypass chain. The chain is built of BUFx4
# steps of about 13 ps at the fast corner and takes the count nearest its
# target, so a target half a step ahead of the dividers puts the bypass
# between level with them and one step ahead, never after them. At 0 it
# came 10.5 ps after them and the fc_ inputs took 833 hold buffers (trial
# t2 of r25); at 22 it came 16.4 ps ahead and the shift paths from clk_h
# and clk_q into clk_f and from the clk_q snapshots into the ring took 167,
# 57 and 46 (r24). At 7 it comes 2.9 ps ahead (t4).
set bypass_lead 7

# forwarded clocks
# dsc_clk is aimed 20 ps after the mean of its registers at the slow corner.
# Aimed at the mean, it came 14 ps ahead of the dsc_ input registers at the
# fast corner, and the inputs into u_xqe.u_dsc_in.pin_word took 200 hold
# buffers in func mode (r24), 68 with the offset (t4).
set forwarded_clock_offset {fc_clk 80 dsc_clk 20}

# registers that launch short hold paths
# The hops from u_ing.pin_data into u_ing.ing_data, which pay for the fc_
# registers' lead, and from u_ing.ing_data into u_stg.beat_data, which the
# derate below the divider leaves short, each took a hold buffer in r25
# (332 and 456). Their launch registers have hundreds of ps of setup slack,
# so before the routed repair they take their RVT twins, whose clock to
# output is 7 to 11 ps later at FF. A register keeps its cell unless every
# pin keeps 60 ps of setup slack at SS, which covers the twin's 20 to 33 ps
# later clock to output and 11 ps longer setup time there.
set hold_launch_lib_groups {SEQ}
set hold_launch_setup_slack 60
