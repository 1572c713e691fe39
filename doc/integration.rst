Integration notes
=================

fcib_tx is delivered as a hard block for the storage-fabric router, which
places four copies, each beside its InfiniBand link layer. This page lists
what the parent must provide and what it can rely on. Ports and behaviour
are specified in the interface specification, *fcib_tx interface*, and the
implementation in *fcib_tx plan*. Figures that come from a layout name
their run.

Outline and placement
---------------------

The block is an L of 249.534 by 239.76 um (release 1.1, run r12): its
northeast notch, 113.832 by 99.36 um, is left for the IB link layer, whose
``ib_`` pins face the two notch edges. Release 1.1 returned 3,015 um2 of
release 1.0's bounding box (252.99 by 248.4 um) to the parent from the west
and south edges. The notch and every ``ib_`` pin are where they were,
counted from the northeast corner, so a link layer planned against release
1.0 still fits. The other pins moved with their edges. The FC ingress pins are on the west edge, and the descriptor, ring,
test, clock and reset pins are on the south edge. The abstract is one LEF
whose outline is the bounding box of the L, with the notch free of
obstructions on every layer (see Abstract).

Signals use M1 to M7 inside the block. Supply straps on M8 and M9 are the
block's power pins and are fed from the parent's grid. The parent may route
over the block only on M8 and M9, between the block's straps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - pin
     - dir
     - clock
   * - clk_f
     - in
     - main clock, 1,062.5 MHz (941.176 ps), from the parent's clock tree;
       the 100 MHz shift clock in scan test
   * - clk_ring
     - in
     - register ring clock, 100 MHz, asynchronous to clk_f
   * - fc_clk
     - out
     - clk_h, clk_f divided by 2, forwarded to the FC MAC cluster
   * - dsc_clk
     - out
     - clk_q, clk_f divided by 4, forwarded to the SRP command processor

clk_h and clk_q are made by divider flops clocked by clk_f. fc_clk rises
after every second rising edge of clk_f, and dsc_clk after every fourth,
always together with fc_clk. The delay from the clk_f pin to each
forwarded clock pin is an arc of the timing model. On run r12 it is 351 to
401 ps to fc_clk and 269 to 306 ps to dsc_clk at SS (early to late, with the
block's derates), and 220 to 250 ps and 163 to 185 ps at FF. Inside, the forwarded clocks are
tapped from their trees at the depth of the port registers, and fc_clk is
set 80 ps after the mean clock arrival of its port registers at SS, so that
the ``fc_`` inputs meet hold without delay cells.

The clk_f pin drives four clock buffers within 11 um of it, so its
load is 4.0 fF in the SS model (r12). The parent's clock driver sees that
load as the model states it. In r11 the pin's net ran 60 um into the block,
and the model, which lumps that wire into the pin, put every clock up to
2.5 ps later than the block's own timing.

Inside, from release 1.1, the clocks of most enabled registers pass clock
gates (ICGs) whose SE pin is scan_en, so every gate is open while scan_en
is high. The parent must hold scan_en low outside scan shift, as before,
and its scan_en now also reaches the gates' SE pins inside the block. The
gates add no stage to the block's trees, and the forwarded clocks are
tapped ahead of every gate. The block's power follows
its registers' load rate: on the workload at TT the standard cells draw
22.4 mW in r12, against 32.5 mW in release 1.0.

Both forwarded clocks stop low while rst_n is held and restart together on
the same clk_f edge (Reset). In scan test (test_mode = 1) they carry the
clk_f pin's clock undivided.

The ``ib_`` and ``ring_`` budgets count from the mean clock arrival at the
block's port registers, and the ``fc_`` and ``dsc_`` budgets from the
forwarded clock pins (*fcib_tx interface*, section Timing at the ports). The
parent's tree must therefore clock the link layer's registers at the
arrival of the block's ``ib_`` port registers. The model gives the block's
insertion delay as the ``min_clock_tree_path`` and ``max_clock_tree_path`` of
clk_f and clk_ring, and the parent must propagate its clocks.

Reset
-----

rst_n and rst_ring_n may be asserted and released at any time. Each is
synchronised inside for both assertion and release, so every output changes
only on an edge of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - reset
     - minimum low time
     - what it does
   * - rst_n
     - 32 clk_f cycles
     - clears the clk_f, clk_h and clk_q domains: every queue, valid bit,
       credit and count of the engine; memory contents stay but are never
       read again without a new set-up
   * - rst_ring_n
     - 4 clk_ring cycles (40 ns)
     - clears the ring node and its registers to their reset values

Counting clk_f edges from the first edge S1 that sees rst_n fall, every port
handshake falls on a clk_q edge between S6 and S9: fc_ready, dsc_in_ready,
dsc_out_valid, ib_valid and ib_up. A packet that was being sent is cut
without ib_eop, and a descriptor or frame in transfer is lost. The divided
clocks run on for 16 clk_f cycles with the domains in reset and stop low
between S25 and S28. When rst_n rises, counting anew from the first clk_f
edge that sees it high, fc_clk and dsc_clk restart together at S5, and the
three domains leave reset on the clk_q edge S25, where ib_up rises. fc_ready and
dsc_in_ready may rise on the edges of their clocks from then on. The
sequence, with its cases of a short pulse and of power-up, is in *fcib_tx
interface*, section Reset.

A reset of the engine alone leaves the ring node as it is, and the node
copies its configuration into the engine again after the engine leaves
reset. rst_ring_n alone resets the ring registers and copies their reset
values into the engine, which keeps running. The neighbours of fcib_tx are
not reset with it. The FC MAC cluster and the command processor see their
forwarded clock stop and start, and their handshakes stay low throughout.

In test mode both synchronisers are bypassed. While scan_en is 0 the
domain resets follow rst_n at the next clk_f edge, and the handshakes fall
on the edge after.

Link layer: ib_up and credits
-----------------------------

ib_up is 1 while the egress is out of reset and counting credits. When
ib_up falls the link layer must discard any partial packet. When it rises
the credit count of fcib_tx is 0, and the link layer must return credits
for all the free space of its receive buffer. Credits returned while ib_up
is 0 are lost.

A credit is 64 bytes of the link layer's receive buffer, and ib_crd_inc
returns 0 to 15 of them in each clk_f cycle. Each block of two beats costs
one credit, and a packet may pause only at a block boundary. A credit at
the pin in cycle *n* can release a block whose first beat is at the pin in
cycle *n* + 3. A buffer that covers the link layer's own return time plus
5 clk_f cycles at one beat a cycle therefore keeps the port at full rate.
The packet format and the credit rules are in *fcib_tx interface*, sections
InfiniBand packets and Egress and credits.

Descriptor and ring ports
-------------------------

Both descriptor ports are valid/ready interfaces of 128-bit words at
dsc_clk. A word transfers on a rising edge at which valid and ready are both
1, and valid stays 1 with its data unchanged until then. On dsc_in the first
word's bits 127:124 give its type, and a SEND or an EXCH_SETUP takes further
words on the next transfers. dsc_in_ready falls only in reset and while the
engine's descriptor queue is full. dsc_in_ready also stays low while
descriptors wait for room at a held dsc_out, so the command processor must
take dsc_out words without waiting for dsc_in. On dsc_out the block sends
SETUP_DONE, SEND_DONE, FRAME_OUT and ERROR descriptors, and the words of a
FRAME_OUT leave without another descriptor between them. dsc_out_ready is
the one input that is not captured by a register at its pin: it loads the
dsc_out registers directly, within the ``dsc_`` budget. The command
processor holds 8 SEND credits after reset. Types, fields and error codes
are in *fcib_tx interface*, sections Descriptors in (dsc_in), Descriptors
out (dsc_out), Queue pairs and Exchanges.

The register ring passes 32-bit words from ring_in to ring_out with one
clk_ring cycle of delay. A request is a command word followed by a data
word on the next cycle, and the node whose hop count is 0 serves it and
sets done. A write to CONTROL, SLID, PKEY or QUIET is copied into the
engine under a handshake, and CONTROL.enable gates fc_ready, which is 0
after reset until enable is written. Registers and their reset values are
in *fcib_tx interface*, section Register ring.

Release 1.2 adds the register QUIET at 0x06. While its bit 0 (FC_ERR) is 1,
a frame dropped for FC_ERR sends no ERROR descriptor and ERRORS does not
count it, while DROPS still does. Release 1.1 reads 0x06 as 0 and ignores
writes to it, and both releases read ID as 0xFC1B0001. A driver that must
know the release writes QUIET = 1 and reads it back: 1 is release 1.2, 0
is release 1.1. The probe is harmless on both, and the driver then writes
the value that it wants.

Spare cells and metal-only changes
----------------------------------

From release 1.2 the block carries 600 spare cells in 50 islands on a grid
of 30.65 by 33.63 um over the L, so that a later functional change can be
made in metal alone. Each island holds two DFFHQNx1, one ICGx1, one each of
NAND2x1, NOR2x1, AO21x1, AOI21x1, AND4x1, XOR2x1, INVx1 and BUFx2, and a
TIELOx1 that ties every input of the island's spares. No placed cell is
farther than 22.7 um from an island (plan, Spare cells).

Release 1.2's own change, QUIET, was made so on the base layout (run r13)
and used 29 of the 600 spares in seven islands near the ring node, the
engine's configuration registers and the engine's own descriptor queue
(run r14). Three of them are buffers that give the path into QUIET's flop
and the path from the held copy into the engine's copy their hold:

.. list-table:: Spares by kind, before and after the change of release 1.2
   :header-rows: 1

   * - kind
     - in the base (r13), free
     - used by QUIET (r14)
     - free after it
   * - DFFHQNx1
     - 100
     - 3
     - 97
   * - ICGx1
     - 50
     - 2
     - 48
   * - AO21x1
     - 50
     - 6
     - 44
   * - AND4x1
     - 50
     - 5
     - 45
   * - AOI21x1
     - 50
     - 4
     - 46
   * - NAND2x1
     - 50
     - 3
     - 47
   * - INVx1
     - 50
     - 2
     - 48
   * - NOR2x1
     - 50
     - 1
     - 49
   * - BUFx2
     - 50
     - 3
     - 47
   * - XOR2x1
     - 50
     - 0
     - 50

.. list-table:: Islands that QUIET used, with the lower left corner of each spare (um)
   :header-rows: 1

   * - island
     - region
     - spares used
   * - c2r0
     - south edge, west of the ring pins
     - AND4 at (85.9, 18.9), AO21 at (85.1, 18.9)
   * - c3r0
     - south edge, ring node
     - AND4 (112.6, 18.9), AO21 (111.8, 18.9), AOI21 (112.2, 18.9),
       ICG (113.5, 18.6), INV (113.6, 18.9), BUFx2 (113.8, 18.9)
   * - c4r0
     - south edge, ring node
     - DFF (140.3, 18.6), AND4 (141.5, 18.9), AO21 (140.8, 18.9),
       AOI21 (141.1, 18.9), NAND2 (140.1, 18.9), NOR2 (140.5, 18.9),
       INV (142.6, 18.9)
   * - c3r1
     - ring node's configuration copy
     - AO21 (111.8, 52.6), BUFx2 (113.8, 52.6)
   * - c4r1
     - engine's configuration registers
     - two DFF (140.3 and 141.4, 52.4), ICG (142.5, 52.4), AND4 (141.5,
       52.6), AO21 (140.8, 52.6), AOI21 (141.1, 52.6), NAND2 (140.1, 52.6),
       BUFx2 (142.7, 52.6)
   * - c5r1
     - engine, between the configuration and the descriptor queue
     - AO21 (171.4, 52.6)
   * - c5r2
     - engine's own descriptor queue
     - AND4 (172.2, 86.1), AOI21 (171.8, 86.1), NAND2 (170.8, 86.1)

The other 43 islands are untouched. Of the seven, c4r0 has 4 of its 11
logic spares left (one DFF, the ICG, XOR2 and BUFx2) and c4r1 3 (the NOR2,
XOR2 and INV), so a further change near the ring node or the
engine's configuration draws on c3r1, c5r0 and c5r1 as well.
``scripts/spare_inventory.py`` lists the spares of any routed DEF by kind
and island.

The next metal change starts from release 1.2's changed layout
(``build/fcib_tx_eco1/6_final.odb``), not from the base, and follows the
same steps: the RTL and bench changes as patches in ``eco/`` that make
applies to a copy, a synthesis of the patched copy with the base's script
for equivalence, and a stage script like ``eco/quiet.tcl`` that names each
new term by its function and inputs. The script takes the nearest free
spare that can make the function (a spare is free while every input is on
its island's tie net), rewires it, routes the touched nets, and gives any
new end short of hold a spare buffer. A sign-off level of its own holds it
to the same limits, with a [frozen] table whose start is the previous
layout. New flops join no scan chain, their clock gates keep the size that
the island gave them, and the change's paths get no place in the tree's
balance: a change that needs any of these needs a new placement.

Power
-----

The specification limits the static IR drop to 3% of each rail, and in a
hierarchy that limit is shared between the levels, since their drops add.
Sign-off of run r12 measured the block's own grid, fed at its M9 pins, at
2.13% on VDD and 2.04% on VSS (139.0 mW of the workload at TT, 0.70 V). The
parent's grid, from its bumps to the block's M9 pins, is left 0.87%
(6.1 mV) on VDD and 0.96% (6.7 mV) on VSS. Release 1.0 (r10) drew 149.0 mW
and left the parent 0.38% on VDD. These figures are estimates, because
116.5 mW of r12's 139.0 mW are the memories', which sign-off counts as the
power of each memory's kit view plus the specification's 3.0 mW for each
fakeram_256x64 and 1.0 mW for each other memory (62 mW in all).

Memories
--------

The block holds 22 memories of the kit: 20 fakeram_256x64 (staging and
exchange context), one fakeram7_256x34 (message slots) and one
fakeregfile_64x64 (per-QP words). Their timing views are typical only, and
the block times them at every corner with a 10% derate on their cell
delays. The kit has no layout for them, so they are empty cells in the
GDS, and sign-off's DRC and LVS took them as black boxes with their LEF
pins. The following figures rest on these views
and are estimates:

* the slack of every path that starts or ends at a memory, inside the block;
* the memories' clock lead of 45 to 65 ps over their input flops at SS (run r12; 58 to 68 ps in r10);
* the block's power and the IR drop above.

No port path passes a memory, because every port is registered beside its
pin, so the models' port timing does not rest on these views.

DRC
---

Sign-off's DRC runs the kit's deck on a fifth of the die's windows with
each seed, and its draw favours windows with more signal wire. On release
1.1 (run r12) 19 draws found no violation and took 509 of 600
windows; of the 91 left, 40 lie wholly in the notch, where the
block draws nothing (``runs/r12/drc_draws.rst``). On release 1.0 (run r10)
eleven draws found none and took 395 of 650 windows; 81 of the 255 left lie
deep in the notch (``runs/r10/drc_draws.rst``). Up to 64,740 markers a draw in
rules that stock blocks break too were not judged. The parent's own DRC of
the merged GDS must cover the windows that no draw took.

Speed grade
-----------

Release 1.3 adds a speed grade of the block, level ``fcib_tx_fast`` (run
r19), with clk_f at 1,168.75 MHz (855.615 ps). It drops into release 1.2's
place: its LEF has release 1.1's outline, notch, 1,163 pins and pin order,
its function is release 1.2's with QUIET, and the port budgets of *fcib_tx
interface* hold unchanged. The parent changes only its clocks: clk_f at
855.615 ps, so that fc_clk and dsc_clk come out at 1,711.23 and
3,422.46 ps, and clk_ring and the shift clock stay at 100 MHz. The lines
under Parent constraints serve both grades as written, and ``make
fast-views-check`` runs them against the grade's models.

The grade's views are in ``views/fast``, written by ``make fast-views``
into ``build/fcib_tx_fast/views``; the GDS and the SPEFs are left out of
the repository for their size, and ``views/fast/large_views.sha256`` holds
their sums from r19. On r19 the delay from the clk_f pin to fc_clk is
411.2 ps late at SS and 256.2 ps at FF, and to dsc_clk 314.9 and 191.3 ps.
The standard cells draw 24.6 mW on the workload at TT, against 22.0 mW in
release 1.2, and the whole block 152.4 mW. Of that, 127.8 mW are the
memories', their stated power scaled by 1.1 (68.2 mW) added to 59.6 mW from
the kit's views at the faster clock. Static IR drop at this power is 2.04%
on VDD and 2.38% on VSS.

The grade carries the same 50 spare islands as release 1.2's base, none
of them used, so that it can take a metal change of its own in the way
that section Spare cells and metal-only changes gives.

Derivative with wide payload memories
-------------------------------------

Release 1.4 adds a derivative of the block, level ``fcib_tx_wide``, for a
parent whose memory list, test and repair want fewer and larger macros. It
drops into release 1.2's place with release 1.1's outline and notch, the
same 1,163 pins in the same order, release 1.2's clocks and port budgets,
and release 1.2's function with QUIET (*fcib_tx interface*, Derivative
with wide payload memories). The lines under Parent constraints serve it as
written. The block holds 10 macros of the kit in place of 22:

.. list-table:: Memories of the derivative
   :header-rows: 1

   * - instance
     - master
     - words by bits
     - count
     - use
   * - u_stg.g_bank[b].u_ram.u_macro, b = 0 to 3
     - fakeram7_256x256
     - 256 by 256
     - 4
     - staging, one macro a bank
   * - u_xqe.g_ctx[c].u_ram.u_macro, c = 0 to 3
     - fakeram_256x64
     - 256 by 64
     - 4
     - exchange context, one macro a column
   * - u_xqe.u_ord_ram.u_macro
     - fakeram7_256x34
     - 256 by 34
     - 1
     - message slots
   * - u_xqe.u_qps_ram.u_macro
     - fakeregfile_64x64
     - 64 by 64
     - 1
     - per-QP words

The four payload macros replace release 1.2's 16 fakeram_256x64
u_stg.g_bank[b].g_col[c].u_ram.u_macro. Each holds a bank's whole 256-bit
row in one word and is written and read as a whole word, with one enable,
write and address and no write mask. Bank b holds what release 1.2 held in
its four columns, column c in bits 64c to 64c+63. A memory test of the
parent therefore sees four payload memories of 256 words of 256 bits, each
written and read 256 bits at a time, in place of 16 of 256 words of 64
bits. The other six memories, their names and their use are release 1.2's,
and the context's four columns are still written one at a time or in
subsets. The wide memory's timing view is typical only and is derated as
the others, and it is an empty cell in the GDS, as they are. The power
and IR drop estimates add 12.0 mW for a wide memory and 1.0 mW for every
other to the power of its kit view, which is about 3.0 mW for a wide memory,
so run r22 counts 71.9 mW of memories (*fcib_tx plan*, Derivative with wide
payload memories).

The macros stand at these places in run r22, each given by the lower left
corner of its placed outline. The engine's six are where release 1.2 has
them.

.. list-table:: Macro places of the derivative (um)
   :header-rows: 1

   * - instance
     - lower left corner
     - orientation
     - pin edge
   * - u_stg.g_bank[0].u_ram.u_macro
     - 22.0, 153.6
     - MY
     - east
   * - u_stg.g_bank[1].u_ram.u_macro
     - 81.25, 153.6
     - R0
     - west
   * - u_stg.g_bank[2].u_ram.u_macro
     - 22.0, 2.16
     - MY
     - east
   * - u_stg.g_bank[3].u_ram.u_macro
     - 74.25, 2.16
     - R0
     - west
   * - u_xqe.g_ctx[0].u_ram.u_macro
     - 230.654, 2.16
     - R0
     - west
   * - u_xqe.g_ctx[1].u_ram.u_macro
     - 230.654, 45.12
     - R0
     - west
   * - u_xqe.g_ctx[2].u_ram.u_macro
     - 230.654, 88.08
     - R0
     - west
   * - u_xqe.g_ctx[3].u_ram.u_macro
     - 203.934, 2.16
     - MY
     - east
   * - u_xqe.u_ord_ram.u_macro
     - 211.724, 45.12
     - MY
     - east
   * - u_xqe.u_qps_ram.u_macro
     - 212.294, 88.08
     - MY
     - east

The payload pairs stand on the north and south edges of the west leg with
their pin edges facing a register band, 26 um wide in the north and 19 um
in the south. Inside, the ``fc_`` input registers are clocked ahead of the
rest of clk_h, so fc_clk, which is still aimed 80 ps after their mean
arrival, leaves earlier than in release 1.2: 376 ps after the clk_f pin at
SS on the flow's estimate of r22, against 410 ps in r13. The timing models
in ``views/wide`` give the arc, and the port budgets are unchanged.
``make wide-views`` writes the derivative's views into
``build/fcib_tx_wide/views``, and ``make wide-views-update`` copies them to
``views/wide``.

Revision B
----------

Release 1.5 adds revision B of the block, level ``fcib_tx_revb``, for new
parents. It is release 1.2 with QUIET, synthesised and laid out anew with
fewer cells. Its flow no longer buffers scan_en for a func-mode budget,
clocks the ``fc_`` and ``dsc_`` input registers ahead of their trees, and
holds the hold buffers to a budget for each class of paths (*fcib_tx plan*,
Revision B). A parent gains a block with fewer placed cells and hold
buffers and lower cell power on the workload. The README's table, under
Status, gives revision B's figures beside release 1.2's (``fcib_tx_eco1``)
from the run that built the committed layout, whose record it names.

Nothing else changes for the parent. The RTL is release 1.2's patched RTL,
with no change of its own, and sign-off's equivalence check covers the
routed netlist against it. The LEF has release 1.1's outline, notch, 1,163
pins and pin order, which the views check (``make revb-views-check``)
holds against release 1.1's LEF, so revision B drops into release 1.2's
place. The clocks, the port budgets of *fcib_tx interface* and the lines
under Parent constraints are release 1.2's, and the 22 memories stand
where release 1.2 has them. The 50 spare islands are planned as in release
1.2's base, so that revision B can take a metal change of its own as
section Spare cells and metal-only changes gives.

fc_clk is still aimed 80 ps after the mean clock arrival of the ``fc_``
input registers, and dsc_clk 20 ps after that of the ``dsc_`` input
registers, so both leave earlier than in release 1.2 now that these
registers are clocked ahead, as fc_clk does in the derivative. The timing models give
the delays from the clk_f pin to fc_clk and dsc_clk, and the port budgets
are unchanged. ``make revb-views`` writes the views into
``build/fcib_tx_revb/views``, and ``make revb-views-update`` copies them to
``views/revb``, with the sums of the GDS and the SPEFs in
``views/revb/large_views.sha256``.

Hand-off views
--------------

``make views`` writes the views from the routed database into
``build/fcib_tx/views``, each model in a layout session of its own mode and
corner. The LEF and the functional models are also committed in ``views/``,
and sign-off compares them with the rebuilt ones.

=======================  ====================================================
File                     Content
=======================  ====================================================
fcib_tx.gds              routed layout, merged with the cells' GDS; the
                         memories are empty cells
fcib_tx.lef              abstract with pins, M8 and M9 supply straps,
                         obstructions
fcib_tx_SS.lib           functional model at SS, 0.63 V, 100 C
fcib_tx_FF.lib           functional model at FF, 0.77 V, 0 C
fcib_tx_TT.lib           functional model at TT, 0.70 V, 25 C
fcib_tx_shift_SS.lib     scan shift model at SS
fcib_tx_shift_FF.lib     scan shift model at FF
fcib_tx_SS.spef          routed parasitics, the same in ``_FF`` and ``_TT``
fcib_tx.v                routed netlist without fill cells, taps or supplies
fcib_tx.sdc              the block's functional constraints in one file
fcib_tx_shift.sdc        the block's scan shift constraints in one file
=======================  ====================================================

Abstract
~~~~~~~~

The LEF outline is the bounding box of the L, as the kit has no overlap
layer to shape it, so a placer will not use the notch. The obstructions
follow the L. M1 to M7 are closed but for a 1 um band inside the outer
edges, whose metal, the pins included, stands as obstruction, and M8 and M9
are closed only at the straps. The notch is free on all layers, and so is
the strip of up to 0.1 um between it and the ``ib_`` pins, which stand a
little inside its edges.

Timing models
~~~~~~~~~~~~~

Each model holds the block's port timing at one corner, written with one
corner loaded, since with several the fast model takes the slow clock to
output. Every arc is related to clk_f or clk_ring. The arcs include the
block's clock tree and start at the pin, without the drivers of the
block's SDC. They are written without derates, and the parent's own 5%
derate applies to them. An output arc appears twice, with the early delay
in the group that has an sdf_cond. test_mode, scan_en and the constant
ib_bytes[1:0] have no arcs, and rst_n and rst_ring_n have only a setup arc,
the block's bound of one period of their clock into the first synchroniser
stage.

The ``fc_`` and ``dsc_`` ports are on clk_h and clk_q inside, but their arcs
are related to clk_f. A Liberty arc relates to an input pin. OpenSTA reads
an arc related to the output fc_clk only with a warning (Warning 1212,
timing group from output port), and the delay to fc_clk depends on the
parent's load on that pin, which such an arc cannot carry. The parent
therefore defines fc_clk and dsc_clk on the block's pins and times these
ports as 2-cycle and 4-cycle paths against clk_f, with the lines under
Parent constraints.

The shift models are written from the shift-mode constraints, with
test_mode and scan_en at 1 and every register clocked from the clk_f pin
at 100 MHz, so that the forwarded clocks carry clk_f undivided. They hold
the scan ports' timing, and every other port's in that mode.

Constraints
~~~~~~~~~~~

``fcib_tx.sdc`` and ``fcib_tx_shift.sdc`` are the block's own constraints of
each mode, written at SS from the routed database, and they source nothing.
The functional one holds the clocks with clk_h and clk_q on their bypass
muxes, test_mode and scan_en at 0, the derates, the port budgets with their
drivers and loads, and the reset and ring exceptions. The shift one holds
the clk_f pin at 100 MHz as the only clock, with the forwarded clocks on it
undivided, test_mode and scan_en at 1, and every port at 0 to 5,000 ps.
Ports count from a register near the mean clock arrival (-reference_pin),
so both name inner pins and time the netlist with a SPEF, not the model.

The parent uses them in two ways. To time the block alone as it was signed
off, it reads ``fcib_tx.v``, the SPEF of a corner and one of the SDCs. To
time the block flat inside the parent (read_spef -path), it takes the
block's clock definitions and exceptions from the SDC of the mode, with the
instance path put before each inner pin, and leaves out the port delays,
drivers and loads, which its own neighbours replace.

Parent constraints
------------------

With the models, the parent adds the lines below to its own SDC, after
its clocks. In them ``tx`` holds the instance path of fcib_tx, and
``main_clock`` the parent's clock at its clk_f pin. ``make views-check``
times each model in a parent harness with exactly these lines.

Functional mode:

.. code:: tcl
   :name: parent-func

   # forwarded clocks
   create_generated_clock -name fc_clk -source [get_pins $tx/clk_f] -divide_by 2 [get_pins $tx/fc_clk]
   create_generated_clock -name dsc_clk -source [get_pins $tx/clk_f] -divide_by 4 [get_pins $tx/dsc_clk]
   set_propagated_clock [get_clocks {fc_clk dsc_clk}]
   set_clock_uncertainty -setup 55 [get_clocks fc_clk]
   set_clock_uncertainty -setup 110 [get_clocks dsc_clk]
   set_clock_uncertainty -hold 8 [get_clocks {fc_clk dsc_clk}]

   # functional mode
   set_case_analysis 0 [get_pins $tx/test_mode]
   set_case_analysis 0 [get_pins $tx/scan_en]

   # fc_ ports: clk_h inside, clk_f in the model
   set fc_inputs [get_pins $tx/fc_* -filter "direction == input"]
   set_multicycle_path -setup 2 -end -to $fc_inputs
   set_multicycle_path -hold 1 -end -to $fc_inputs
   set_clock_uncertainty -setup 55 -from [get_clocks fc_clk] -to $main_clock
   set_clock_uncertainty -hold 8 -from [get_clocks fc_clk] -to $main_clock
   set_multicycle_path -setup 2 -start -through [get_pins $tx/fc_ready]
   set_multicycle_path -hold 1 -start -through [get_pins $tx/fc_ready]

   # dsc_ ports: clk_q inside, clk_f in the model
   set dsc_inputs [get_pins $tx/dsc_* -filter "direction == input"]
   set dsc_outputs [get_pins [list $tx/dsc_in_ready $tx/dsc_out_valid $tx/dsc_out_data*]]
   set_multicycle_path -setup 4 -end -to $dsc_inputs
   set_multicycle_path -hold 3 -end -to $dsc_inputs
   set_clock_uncertainty -setup 110 -from [get_clocks dsc_clk] -to $main_clock
   set_clock_uncertainty -hold 8 -from [get_clocks dsc_clk] -to $main_clock
   set_multicycle_path -setup 4 -start -through $dsc_outputs
   set_multicycle_path -hold 3 -start -through $dsc_outputs

Scan shift, with the parent's clk_f at 100 MHz:

.. code:: tcl
   :name: parent-shift

   # forwarded clocks
   create_generated_clock -name fc_clk -source [get_pins $tx/clk_f] -divide_by 1 [get_pins $tx/fc_clk]
   create_generated_clock -name dsc_clk -source [get_pins $tx/clk_f] -divide_by 1 [get_pins $tx/dsc_clk]
   set_propagated_clock [get_clocks {fc_clk dsc_clk}]

   # shift mode
   set_case_analysis 1 [get_pins $tx/test_mode]
   set_case_analysis 1 [get_pins $tx/scan_en]

The multicycle paths count edges of clk_f, which the model relates these
ports to. An ``fc_`` input launched on an fc_clk edge is captured inside
on the next fc_clk edge, two clk_f periods later, and held against the
same edge. A ``dsc_`` port likewise spans four. The inter-clock
uncertainty restores the setup uncertainty of clk_h and clk_q, which
capture these inputs inside. The block's neighbours then meet the budgets
of *fcib_tx interface*, section Timing at the ports. In shift mode every
port is on clk_f at 100 MHz, 0 to 5,000 ps from the mean clock arrival at
its port registers, the scan ports included, and needs no exception.

rst_n and rst_ring_n are asynchronous. A parent that drives them from a
register of another clock declares that path asynchronous, and clk_ring is
asynchronous to clk_f at the parent as well. The model has no path from
one port to another.

Checks of the views
-------------------

``make views-check`` runs three checks on the views of ``make views``, and
each of them fails on a missing or unread report:

* the SDCs source nothing and name no path of the machine;
* ``scripts/check_view_lef.py`` compares the LEF's outline and its pins
  (name, layer, position and direction) with the routed DEF, and checks
  that no obstruction lies in the notch or between the notch and an
  ``ib_`` pin;
* ``scripts/check_view_timing.py`` compares the models at SS and FF with
  the block's own timing.

The block's side is the block's own SDC of the mode on the routed database
with the SPEF of the corner, timed in the session that writes the model.
The model's side is a parent harness that holds the model as one cell and
each of its pins on a port, with the block's drivers and loads, clocks with
the block's uncertainty, a 5% derate and the lines above. For each port it
compares the latest and the earliest arrival that the setup and hold
checks allow at the pin, or an output's latest and earliest arrival, in ps
from the launching clock edge. These do not depend on the external delays,
which count from other references in the two sessions. The forwarded
clocks' arrival at their pins is compared too. In functional mode the
``fc_``, ``ib_``, ``dsc_`` and ``ring_`` ports are compared, and in shift
mode every port but test_mode and scan_en.

The tolerance is 2 ps. Beyond it there is one difference with its reason.
The ``fc_`` and ``dsc_`` inputs are tighter in the model than in the block,
by up to 7.1 ps at SS and 4.7 ps at FF on run r10. Inside, the forwarded
clock and the port registers' clock share the path from the clk_f pin
through the divider flop, and the block's timing credits the common-path
pessimism on it. The model relates these ports to the clk_f pin, so the
parent cannot credit it. The difference is pessimistic, and the check
accepts it only in that direction and up to 10 ps. Every other figure of
run r10 agreed within 1.6 ps. The TT model is not compared.

Crossing table
--------------

``make measure`` writes the table of paths among clk_f, clk_h and clk_q to
``build/fcib_tx/measure/crossing_table.rst``, named by its run
(``MEASURE_RUN``). It gives the worst setup and hold slack at SS and FF for
each launch and capture clock and for each group of endpoints, with the
reason of each group. The reasons are kept in ``doc/crossing_paths.csv``,
and a group without one fails the table. The table of each recorded run is
kept with its record in ``runs/``.
