Integration notes
=================

fcib_tx is delivered as a hard block for the storage-fabric router, which
places four copies, each beside its InfiniBand link layer. This page lists
what the parent must provide and what it can rely on. Ports and behaviour are
specified in ``interface.rst``.

Outline and placement
---------------------

The block is an L: its northeast notch, 45% of the width by 40% of the
height, is left for the IB link layer, whose ``ib_`` pins face the two notch
edges. The FC ingress pins are on the west edge, and the descriptor, ring,
test, clock and reset pins are on the south edge. The abstract is one LEF
whose outline is the bounding box of the L, with the notch free of
obstructions on every layer (see Hand-off views).

Signals use M1 to M7 inside the block. Supply straps on M8 and M9 are the
block's power pins and are fed from the parent's grid. The parent may route
over the block only on M8 and M9, between the block's straps.

Clocks
------

clk_f enters on the south edge and must come from the parent's clock tree
with its insertion delay known to the parent, so that the ``ib_`` port timing
can be closed against the link layer. clk_h and clk_q are made inside the
block and leave as fc_clk and dsc_clk. The FC MAC cluster must time its ``fc_``
interface against fc_clk, and the SRP command processor its ``dsc_`` interface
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

``make views`` writes the views from the routed database into
``build/fcib_tx/views``, with one layout session and one corner for each model.

=================  =========================================================
File               Content
=================  =========================================================
fcib_tx.gds        routed layout, merged with the cells' and memories' GDS
fcib_tx.lef        abstract with pins, M8 and M9 supply straps, obstructions
fcib_tx_SS.lib     functional-mode model at SS, 0.63 V, 100 C
fcib_tx_FF.lib     functional-mode model at FF, 0.77 V, 0 C
fcib_tx_TT.lib     functional-mode model at TT, 0.70 V, 25 C
fcib_tx_SS.spef    routed parasitics, the same in ``_FF`` and ``_TT``
fcib_tx.v          routed netlist without fill cells, taps or supplies
fcib_tx.sdc        functional constraints of the block in one file
=================  =========================================================

The LEF outline is the bounding box of the L, as the kit has no overlap layer
to shape it, so a placer will not use the notch. The obstructions follow the L:
M1 to M7 are closed but for a 1 um band inside the outer edges, M8 and M9 only
at the straps, and the notch is free on all layers up to the ``ib_`` pins.

Every model arc is related to clk_f or clk_ring. The parent defines fc_clk and
dsc_clk as clk_f divided by 2 and 4, and gives the ``fc_`` and ``dsc_`` ports,
which are on clk_h and clk_q inside, N-cycle paths (N = 2 and 4): -setup N -end
and -hold N-1 -end on inputs, -start on outputs. The arcs include the block's
clock tree, whose insertion delay is given as ``min_clock_tree_path`` and
``max_clock_tree_path``, so the parent must propagate its clocks. An output arc
appears twice, with the early delay in the group that has an sdf_cond. The
ports' drivers were left out, so arcs start at the pin. test_mode, scan_en and
the constant ib_bytes[1:0] have none.

``fcib_tx.sdc`` is written at SS and sources nothing. It holds the clocks,
test_mode and scan_en at 0, the derates, the port budgets with their drivers
and loads, and the reset and ring exceptions. Ports on clk_f and clk_ring count
from a register near the mean clock arrival (-reference_pin). It names internal
pins, so it times the netlist with the SPEF, not the model.

The crossing table of paths among clk_f, clk_h and clk_q is written by
``make measure`` to ``build/fcib_tx/measure/crossing_table.rst``, and its
reasons are in ``doc/crossing_paths.csv``.
