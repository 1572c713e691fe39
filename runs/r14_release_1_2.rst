r14: QUIET as a metal-only change on r13, release 1.2
======================================================

Run r14 is the stage ``eco/quiet.tcl`` on r13's routed database
(``make eco-layout``), built with 8 threads. It adds the ring register
QUIET and its effect on FC_ERR drops (*fcib_tx interface*, QUIET) by wiring
spare cells and routing metal. The RTL, model and bench changes are the
patches ``eco/quiet_rtl.patch`` and ``eco/quiet_bench.patch``, applied to a
copy by ``make eco-tree``, and ``make eco-synth`` synthesises the copy with
the base's unchanged script (47,326 cells against the base's 47,462, the
three new registers the only added ones). The whole sign-off of level
``fcib_tx_eco1`` with ``--record`` ended in SIGNOFF PASS with 30 checks
(``runs/r14/signoff.txt``), the frozen check among them.

The change
----------

The stage finds its nets by query: registers by their instance names,
own_push as the one net that both own entries' gate enables read, the
ring's running reset as the cell that joins the rst_ring_n and test_mode
ports with the ring reset synchroniser, and ring_in_data[0] after its input
buffer. Each new term names a function and its inputs, and takes the
nearest free spare of a kind that can make the function (an AO21 with B
left on its tie is an AND, with A1 and A2 joined an OR). QUIET and its held
copy load through spare clock gates on the clk_ring leaves of the
neighbouring node registers, and the engine's copy hangs on the gated leaf
of the configuration group, u_cg_cfg slice 0, as the base's cfg_enable
does. The engine's own_push keeps its loads behind a spare AND with
~(cfg_fc_err & op_class == 0 & frame_code == 5).

The first sign-off of the change failed hold in shift mode by 8.9 ps at FF
(1.7 ps at SS), from the held copy to the engine's copy: in shift mode the
clk_f pin clocks both, and the stage had checked hold under the flow's
constraints alone. The stage now repairs the new ends' hold in both modes
with twice the flow's margin on global-route wires, which added three spare
buffers (two ahead of the engine's copy, one ahead of QUIET's flop).

.. list-table:: The change in figures
   :header-rows: 1

   * - figure
     - r14
   * - spares used
     - 29 of 600: 3 DFF, 2 ICG, 6 AO21, 5 AND4, 4 AOI21, 3 NAND2, 3 BUFx2,
       2 INV, 1 NOR2, in 7 islands (``doc/integration.rst``)
   * - nets touched by the change (frozen check's nets_rerouted)
     - 65, of which 29 new
   * - cells added, removed, moved, resized (goals of 0)
     - 0, 0, 0, 0
   * - ports, placement, base layers, pins, pin order, outline, M8, M9, V7,
       V8
     - no change (frozen, 10 of 10 items)
   * - stage run time
     - 20 s, detailed routing of the touched nets with no marker
   * - DRC windows crossed by the touched nets
     - 172 of 600 (``scripts/eco_windows.py``; ``runs/r14/drc_draws.rst``)

Timing before and after
-----------------------

.. list-table:: Sign-off figures of r13 (base) and r14 (change)
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - setup func SS / TT / FF
     - +68.6 / +153.9 / +200.0 ps
     - +68.7 / +153.8 / +199.8 ps
   * - setup shift SS / TT / FF
     - +3,894 / +4,124 / +4,251 ps
     - +3,826 / +4,081 / +4,221 ps
   * - hold func SS / TT / FF
     - +23.4 / +14.8 / +6.0 ps
     - +23.4 / +14.8 / +5.8 ps
   * - hold shift SS / TT / FF
     - +13.5 / +11.8 / +7.9 ps
     - +12.3 / +9.6 / +7.9 ps
   * - the changed ends alone, func: worst setup SS, worst hold FF
     - not there
     - +493.0 ps (engine's copy), +13.2 ps (config_pending's SI)
   * - the changed ends alone, shift: worst setup SS, worst hold FF
     - not there
     - +3,826 ps (config_pending), +8.7 ps (QUIET's flop from
       ring_in_data[0])
   * - clock slew at TT, IR drop VDD / VSS
     - 46.9 ps, 2.15% / 2.30%
     - 46.9 ps, 2.15% / 2.30%
   * - standard-cell power at TT, whole block
     - 21.978, 138.51 mW
     - 21.979, 138.51 mW
   * - wire length
     - 680,047 um
     - 681,367 um

Function
--------

Sign-off's equiv proves the changed layout's netlist equal to the patched
copy's synthesis register by register, and rtl matches it to the patched
RTL (67 pb_data points of u_pkt rest on random runs, as in the base). The
patched bench runs its 12 runs on the patched RTL and both netlists
(bench and gatesim, 24 of 24). Its run ring_quiet keeps the locked ring
case's stimulus and adds QUIET's cases, and fails on the release 1.1 RTL
("word ... left as 00000000, expected 00000001" and an ERROR descriptor
where none is due). ``make port-compare`` gives equal outputs for the 12
locked bench runs on the base's RTL and the patched RTL
(``runs/r14/port_compare.txt``). Mutants of the patched RTL on the patched
bench: 28 of 30 and 20 of 20 with the own benches, the same two survivors
as the base, which lie outside the change (sign-off's draw placed none in
the new logic; three more draws, on an earlier revision of the bench
patch, placed two there, QUIET's read and QUIET stuck at 1, both caught).

Not run or not given by metal alone: scan of the three new flops, which
join no chain (the chains are the base's, and the scan shift simulation
runs on the base), the four-state reset simulation and the own equivalence
proof on the changed netlist (sign-off's equiv and rtl cover it), and a
place for the new clock gates in the tree's balance.
