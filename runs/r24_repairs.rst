r24: ring node, SEND credit and test-mode repairs on every level
================================================================

Run r24 lays out all five levels again on the repaired RTL (commit c040719,
``doc/design_review.rst`` DR-35 to DR-37) with the flow, settings and
constraints of commit f2e46d2, 8 threads a layout, and signs each off with
``--record``. Figures come from each level's sign-off (``runs/r24/signoff_*.txt``),
``scripts/run_figures.py`` (``runs/r24/figures_*.txt``), ``make measure`` of
the level (``runs/r24/measure_*.txt``) and, for revision B, ``make
revb-hold-budget`` (``runs/r24/hold_buffers_revb.rst``).

Routed DEFs (md5): ``fcib_tx`` 6efcc5ba, ``fcib_tx_eco1`` 8dac0822,
``fcib_tx_fast`` 060eef42, ``fcib_tx_wide`` b0b56aa1, ``fcib_tx_revb``
b5aab53f. After the last flow change (2e5771b) the base, the grade, the
derivative and revision B were built again and gave the same DEFs; the
change's layout was built by that flow.

The repairs and their benches
-----------------------------

Each own bench was written from the specification and the fault's
description, and was run on the RTL before the repair (commit 5838246) and
after it:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - bench
     - before the repair
     - after
   * - ``fcib_ring_reset_tb`` (2 runs, 24 ring resets each)
     - BENCH FAIL in both: 17 and 18 of 24 resets split a request, e.g.
       request 18 (80686302 b26c2af8) left with command valid 0 and data
       valid 1, and request 19 then left as 005d4202 cdda173a for 405d4202
       00000000
     - BENCH PASS: no split; 536 and 541 requests passed whole, 67 dropped
       whole within a reset
   * - ``fcib_send_credit_tb`` (2 runs)
     - BENCH FAIL in both: a SEND without a credit sent as a packet at
       cycle 3839, its SEND_DONE at cycle 5188, and no ERROR NO_CREDIT
       where two were expected
     - BENCH PASS: 13 SEND_DONEs, 13 packets and 2 NO_CREDIT in run 1
   * - ``fcib_testmode_assert_tb`` (2 runs, one from random register
       contents)
     - the run ends at 625 ns on descriptor_held (run 1) and
       frame_record_held (run 2)
     - BENCH PASS

The benches run in CI (``make ring-reset send-credit testmode-assert``) and
in each level's coverage and mutant checks as extra benches. The tests ran
on the eco, grade, derivative and revision B copies of the sources as well,
and passed on each.

``make port-compare`` runs every bench on release 1.0's RTL (baa8b6a) and
on this RTL: 10 release pairs now differ, each listed with its reason in
``tests/compare/listed_pairs.txt`` (``runs/r24/port_compare.txt``); the
other 12 release pairs, the 12 locked runs on the candidate and the eco
copy, and all 136 runs on the eco copy against the grade's and the
derivative's are equal. With the ``test=ring`` row left out and a row added
that matches no pair, the comparison failed on both
(``runs/r24/port_compare_bad_input.txt``).

The locked bench's reset_timing seed-2 case offers a request whose command
word reaches the ring node at the last edge of its reset (the bench's
``first_edge`` 2) and expects its data word to leave valid on its own. That
is the split that DR-35 removes, so the case misses on every level with
"ring: word 40000742 lost", and the gate-level runs of the case, coverage
and mutants, which need every bench run to pass, are open with it
(``signoff/pending``).

Layout causes found on the way
------------------------------

*Divided clock muxes.* The first layouts of the repaired RTL put clk_f at
395.9 ps at SS on the base (r13 347.4), 407.8 ps on the change and
359.3 ps on the derivative, all over the 350 ps target. On the base every
clk_q register came 32.5 ps later on average than in r13 and every clk_f
register 47.3 ps later: placement had left the clk_q bypass muxes 37.9 and
38.7 um from the q divider flop, whose DFFHQNx1 output then drove 6.0 fF
(r13: 2.5 fF) with a slew of 72.8 ps, and the tree stage brings clk_f to
the latest tree. The tree stage now moves such a mux beside its divider
(DR-40): base 342.1 ps, derivative 346.9 ps. The grade's and revision B's
muxes stood within 1 um and their DEFs did not change.

*The change's clk_f.* With its muxes moved, the change's clk_q tree still
came 14 ps later than the base's (one more level), and clk_f reached
366.6 ps. ``eco/settings.tcl`` cuts the clk_f root chain back to 345 ps on
extracted wires, as revision B does: one buffer came out, 343.6 ps.

*The change's clock slew.* Its first sign-off on the layout above failed
the clocks check: 82.7 ps of clock slew at TT at
u_ing.record_xfer_len[23], 86 pins over 60 ps. Four record gates of u_ing
kept 114 to 155 ps of load slew at the slow corner at ICGx8DC, their
largest size. A gate still over 110 ps there (about 60 ps at TT, by the
levels' own pairs) now drives the farther half of its flops through a
BUFx12 clock buffer at their centre: five gates of the change, 27 to 78 ps
after. The other levels' worst gates read 65 to 104.5 ps and took none;
revision B, rebuilt, gave the same DEF.

*Revision B's hold buffers.* Revision B's first layout took 2,567 hold
buffers (817 on ``fc_`` inputs, 482 of them in the shift stage; r23 27)
and 55,279 placed cells. The routed balance had cut a clk_f root buffer
(353.6 ps before) where r23 had added a divider buffer that delays the
divided trees in func mode alone, so in shift mode, where every input is
timed against the register nearest the block's mean clock arrival, the
divided trees stood level with clk_f and the late tail of the ``fc_``
input registers (up to 344 ps at SS in both runs) fell after that
reference (fc_data[100]: -12.2 ps before the shift repair, against
+14.3 ps in r23). Trial t1 aimed the bypass chain 22 ps ahead of the
dividers (16.4 ps built): ``fc_`` 342 and 2,173 in all, 54,883 placed
cells, with the class clk_h to clk_f rising from 462 to 627. t1 is
revision B's r24 layout; it still misses the 2,000 hold buffers.

Figures by level
----------------

.. list-table:: Sign-off and measurements of r24 (SS unless named)
   :header-rows: 1
   :widths: 26 15 15 15 15 15

   * - figure
     - fcib_tx
     - fcib_tx_eco1
     - fcib_tx_fast
     - fcib_tx_wide
     - fcib_tx_revb
   * - sign-off
     - SIGNOFF OPEN
     - SIGNOFF OPEN
     - SIGNOFF OPEN
     - SIGNOFF OPEN
     - SIGNOFF OPEN
   * - worst func setup (ps)
     - +38.3
     - +46.7
     - +35.4
     - +53.3
     - +134.7
   * - worst hold, func / shift, FF (ps)
     - +6.9 / +4.1
     - +4.3 / +2.6
     - +7.6 / +6.8
     - +7.0 / +7.9
     - +7.0 / +6.8
   * - clk_f insertion (ps)
     - 342.1
     - 343.2
     - 328.7
     - 346.9
     - 334.5
   * - clk_f skew, all pins (registers) (ps)
     - 110.7 (55.3)
     - 108.3 (52.2)
     - 103.4 (25.4)
     - 115.1 (47.4)
     - 92.9 (26.2)
   * - clk_q skew, all pins (registers) (ps)
     - 98.7 (37.1)
     - 114.1 (48.5)
     - 90.3 (23.1)
     - 91.2 (24.3)
     - 105.4 (64.4)
   * - clk_h skew (ps)
     - 21.0
     - 54.6
     - 22.2
     - 55.5
     - 74.1
   * - crossing registers spread (ps)
     - 48.1
     - 48.5
     - 23.4
     - 55.5
     - 73.5
   * - clock slew, TT (ps)
     - 44.8
     - 52.4
     - 44.3
     - 51.5
     - 56.8
   * - placed cells (after synthesis)
     - 57,767 (47,339)
     - 59,506 (47,459)
     - 55,392 (47,230)
     - 56,739 (47,192)
     - 54,883 (47,374)
   * - hold buffers
     - 2,824
     - 2,725
     - 3,199
     - 3,086
     - 2,173
   * - cell power on the workload, TT (mW)
     - 22.348
     - 22.041
     - 24.622
     - 21.728
     - 22.089
   * - IR drop, worst rail (%)
     - 2.03
     - 2.10
     - 2.85
     - 1.59
     - 2.66

Skew is the spread over every clock pin of a domain; the register skew is
the spread over its registers and the memory lead how far the memories'
clock pins come before the domain's earliest register. At FF only the
derivative's clk_f passes 80 ps (88.1 ps).

Sign-off verdicts
-----------------

Each level's whole sign-off with ``--record`` ended in SIGNOFF OPEN, every
miss under a row of ``signoff/pending``:

* ``fcib_tx``, ``fcib_tx_fast``, ``fcib_tx_wide``: 25 passed; open: bench,
  coverage, mutants, gatesim (the locked reset_timing case);
* ``fcib_tx_eco1``: 25 passed; open: bench, coverage, mutants, gatesim, on
  its second layout (its first failed the clocks check, above);
* ``fcib_tx_revb``: 24 passed; open: bench, coverage, mutants, gatesim and
  goals (cell power 22.089 mW against 21.7 mW); placed cells 54,883 within
  55,000.

Own checks after each sign-off (``make signoff-LEVEL``): measure passed on
every level with the skew misses open; views check, scan shift and the
four-state reset run at the minimum reset lengths passed on every level;
equivalence of the routed netlist passed on all but the grade, where the
step that hangs gated flops back on synthesis's slice gates stopped on one
gate group whose enable logic timing repair had cloned
(``u_stg.g_bank[0].g_col[1].u_cg_ram_wdata``); revision B's scan plan
passed and its hold budget failed (2,173 against 2,000, 8 classes over).

DRC: sign-off's default draw on every level, 0 violations; seed 5724 on
the base and on revision B: passed on both (``runs/r24/drc_seed_5724.txt``).

CI (``.ci/run`` on a clean clone of 2e5771b with an empty HOME): 23
passed, 0 failed, in about 25 minutes beside the change's sign-off; the
later commits hold views, records and documents only.
