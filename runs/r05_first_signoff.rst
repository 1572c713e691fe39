r05 to r09: outline, power grid, hold margin and the first whole sign-off
=========================================================================

All five runs are ``make layout`` with 8 threads on the RTL of baa8b6a
(NUM_QP = 32), which is the RTL that the freeze names. Synthesis gives the
same netlist in each (60,301 cells as sign-off counts them).

r05: the first routed layout
----------------------------

The flow of fd897ee routed at 245 by 240 um with no router marker. Sign-off
was run on it by check group, each in its own folder. Every group passed but
three items:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail latch: 3 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1, scan_lockup_2
         fail constant_output: 2 constant outputs not listed ...: ib_bytes[0], ib_bytes[1]
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 169 crossings with no [[crossing]] entry ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 9.4471 % (at most 3), 66.1 mV at u_stg.g_bank[0].g_col[2].u_ram.u_macro
         fail drop/VSS: 8.9134 % (at most 3), 62.4 mV at u_stg.g_bank[2].g_col[2].u_ram.u_macro

The first two needed configuration only: the lockup latches and the two low
bits of ib_bytes (packets are whole 4-byte words) under ``[[allow]]``, and a
``[[crossing]]`` entry for each reset, each handshake synchroniser and each
qualified data path of the ring. The clk_q request synchronisers take the
clk_q domain reset as their clear (``gated_by``). With those, structure and
crossings passed on r05.

The utilisation script gave 57.1% of the L (26,303 of 46,096 um2) against
the planned 53%, so the outline was too small by about 8%.

The four-state reset simulation of the routed netlist failed on scan_out,
which shows the last flop of each chain in the routed netlist. Those flops
hold data and have no reset, so scan_out is no longer counted among the
control outputs.

r06 and r07: outline and power grid
-----------------------------------

r06 grew the outline to 253 by 248 um and changed nothing else. After
detailed placement the L was at 51.9%, and the worst setup slack with ideal
clocks moved by a few ps (clk_f +58.6, clk_h +60.1, clk_q +20.5 ps, against
+54.5, +60.9 and +32.2 in r03).

The drop of r05 was spread over the whole die (13 to 66 mV in 25 um tiles),
so it was not the feed but the grid. The plan's Power grid section gives the
estimate by layer: M7 straps 43.2 um apart carried each their 43 um band over
21.6 um, about 34 mV, and M6 and M8 added 15 and 12 mV. The sum, about 64 mV,
matched sign-off's 66 mV. r07 put M7 at the pitch of M6 (10.8 um) and M8 and
M9 at 21.6 um:

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r07
   * - outline (um)
     - 245 by 240
     - 253 by 248
   * - utilisation of the L, routed
     - 57.1%
     - 53.3%
   * - static drop, VDD / VSS
     - 9.45% / 8.91%
     - 2.63% / 1.85%
   * - M9 pin shapes a net
     - 6
     - 12
   * - cells, placed / after trees / routed
     - 67,589 / 68,153 / 75,372
     - 68,658 / 69,191 / 75,908
   * - func setup WNS at SS
     - +69 ps
     - +79 ps
   * - func hold WNS at FF
     - +9 ps
     - +9.3 ps
   * - shift hold WNS at FF
     - +4 ps
     - +3.5 ps

The whole sign-off on r07 (``signoff run signoff/fcib_tx.toml --record``,
44 minutes) passed every check: SIGNOFF PASS, 28 passed and 6 not
applicable. The own checks (``make measure``, ``equivalence-final``,
``scancheck-final``, ``xcheck-final``) passed on the same layout.

r08 and r09: hold margin
------------------------

Hold at sign-off on r07 was 3.5 ps in shift mode and 9.3 ps in func mode
at FF, 2 to 6 ps below the flow's figure after repair with 5 ps in hand. In
the parent, the clock that reaches the clk_f pin changes the block's
internal skew by a few ps more, so r08 repairs hold with 15 ps in hand.
That took 6,900 hold buffers at the tree stage and 2,535 after routing
(3,344 and 1,081 in r07), 80,957 routed cells, and 54.1% of the L. The whole
sign-off passed again (56 minutes). Func hold at FF rose to 14.7 ps, but
the shift-mode hold at FF stayed at 3.8 ps on one path:

.. code-block:: text

   hold/shift/FF | 0.003849 ns (at least 0), u_ring.u_node.snapshot_request$_DFFE_PP_/QN
                   to u_ring.u_engine.u_snapshot_request_sync.stage[0]$_DFF_P_/D

The flow's SDC has no hold relation between clk_ring and the core clocks,
so no margin reaches this path. The ring-domain synchronisers already had
three delay buffers ahead of their first stage for shift mode; r09 gives
the two clk_q request synchronisers of the ring engine the same.

r09 passed the whole sign-off (55 minutes) with the worst hold at 9.6 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
     - r09
   * - hold buffers, tree stage / after routing
     - 3,344 / 1,081
     - 6,900 / 2,535
     - 6,882 / 2,561
   * - routed cells
     - 75,908
     - 80,957
     - 80,868
   * - func setup WNS, SS
     - +79 ps
     - +72 ps
     - +84 ps
   * - func hold WNS, SS / TT / FF
     - +24.6 / +16.0 / +9.3 ps
     - +29.7 / +22.1 / +14.7 ps
     - +26.9 / +20.4 / +13.8 ps
   * - shift hold WNS, SS / TT / FF
     - +21.4 / +11.7 / +3.5 ps
     - +24.2 / +12.0 / +3.8 ps
     - +26.9 / +16.9 / +9.6 ps
   * - static drop, VDD / VSS
     - 2.63% / 1.85%
     - 2.64% / 1.85%
     - 2.65% / 1.85%
   * - utilisation of the L
     - 53.3%
     - 54.1%
     - 54.1%

The worst hold of r09 is again a ring path in shift mode at FF, now on
held configuration data into clk_q (u_ring.u_node.config_hold_enable to
u_ring.u_engine.cfg_enable), which the same buffers would cover.

``make signoff`` from a clean clone of r08's commit (4bde840) rebuilt a
layout identical to r08's (the same 6_final.def), passed the whole
sign-off with every recorded figure within 2% of ``runs/signoff.csv``
(record 18 of 18), and passed every own check. A clean clone of 11df4f8
did the same for r09 (the same 6_final.def). Sign-off's DRC with
``--seed 2`` drew another 130 windows of r09 and found no violation.

Own checks on a bad input
-------------------------

Each check that the project writes was run once on an input that it must
reject, and failed:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/clock_tree_check.py``
     - the r05 figures with a skew limit of 20 ps; a report with a line
       dropped, a missing corner, a non-numeric figure
     - FAIL on clk_f skew 21.0 ps and the crossing spread 30.3 ps; a parse
       or missing-figure failure for each of the others
   * - ``scripts/crossing_table.py``
     - a reason row deleted, a pattern that matches nothing, a hold slack
       set to -3.2 ps, a path line dropped
     - FAIL for each
   * - ``scripts/utilisation.py``
     - ``--target 0.50`` on r05
     - FAIL, 57.1% outside 50% within 5 points
   * - ``scripts/vt_share.py``
     - ``--slvt-max 0.5`` on r05
     - FAIL, 0.76% over 0.5%
   * - ``make scancheck-final``
     - chain 3 given one flop more than it has
     - SCAN chain 3: 58 of 128 bits wrong, exit 1
   * - ``make xcheck-final``
     - the routed netlist with scan_out still counted
     - XCHECK FAIL, scan_out unknown in 400 of 400 cycles
   * - ``make measure``
     - a build folder without ``6_final.odb``
     - every check printed its failure, exit 1
