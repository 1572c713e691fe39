Integration notes
=================

fcib_tx is delivered as a hard block for the storage-fabric router, which
places four copies, each beside its InfiniBand link layer. This page lists
what the parent must provide and what it can rely on. Ports and behaviour are
specified in ``interface.rst``.

Outline and placement
---------------------

The block is an L: its northeast notch, 45% of the width by 40% of the
height, is left for the IB link layer, whose ib_ pins face the two notch
edges. The FC ingress pins are on the west edge, and the descriptor, ring,
test, clock and reset pins are on the south edge. The abstract is one LEF
with the notch as an obstruction-free cut-out of the outline where the tools
allow, or else as a blockage on every layer; the hand-off README says which.

Signals use M1 to M7 inside the block. Supply straps on M8 and M9 are the
block's power pins and are fed from the parent's grid. The parent may route
over the block only on M8 and M9, between the block's straps.

Clocks
------

clk_f enters on the south edge and must come from the parent's clock tree
with its insertion delay known to the parent, so that the ib_ port timing
can be closed against the link layer. clk_h and clk_q are made inside the
block and leave as fc_clk and dsc_clk. The FC MAC cluster must time its fc_
interface against fc_clk, and the SRP command processor its dsc_ interface
against dsc_clk, each with the budgets of ``interface.rst``. Both forwarded
clocks stop low while rst_n is held and restart together. clk_ring is
asynchronous to everything else.

Reset
-----

rst_n and rst_ring_n may be asserted and released at any time; both are
synchronised inside. The neighbours of fcib_tx are not reset with it: the FC
MAC and the command processor see their handshake held low, and the link
layer must watch ib_up, discard a partial packet when it falls, and return
credits for its whole free buffer space when it rises.

Link layer credits
------------------

A credit is 64 bytes of the link layer's receive buffer. fcib_tx takes 3
clk_f cycles from a credit at its pin to the block that it releases, so a
buffer that covers the link layer's own return time plus 5 clk_f cycles at
one beat a cycle keeps the port at full rate.

Power
-----

The static IR drop limit of 3% applies to the block's own grid, from its
M9 pins. The parent's grid drop adds to it, so the parent's share has to be
budgeted separately. Macro power is counted as 3.0 mW for each
fakeram_256x64 and 1.0 mW for each other macro.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF, Liberty for the slow, typical and fast
corners (each written in a session with one corner loaded), the netlist, SPEF
and the SDC of both modes. The crossing table of paths among clk_f, clk_h and
clk_q is in ``runs/``.
