r12: gate sizing by load, release 1.1
=====================================

Run r12 is the layout of commit 988e740: the RTL and outline of r11 with two
changes to the clock tree stage. Each clock gate is sized up after the tree
until the slew at its farthest flop meets the target, and the divider clock
buffer stands beside the clk_f pin. It was built with 8 threads. The whole
sign-off with ``--record`` on commit 88b17d6, whose views are those of r12,
ended in SIGNOFF PASS with 29 checks passed (``runs/r12/signoff.txt``), and
its figures are in ``runs/signoff.csv``.

Causes and fixes
----------------

r11 failed sign-off's clock slew at TT: 72.8 ps against 60 ps at the 20
flops behind u_stg.u_reader.u_cg_request. The flow sized a gate by its flop
count alone, and this slice's flops lie over 144 um of wire. Repair sees the
clocks as ideal, so a gate's output slew cannot be read there, and the gate
would see the unbuffered clock net at its input. The tree stage therefore
reads, once the tree is built and the clocks are propagated, the slew at
each gate's farthest flop at SS, and steps the gate through ICGx1 to ICGx8DC
until it is 65 ps or less. 27 gates grew: 23 from ICGx5 to ICGx6p67DC, three
to ICGx8DC and one from ICGx3 to ICGx4. The request slice reads 85 ps at SS
on an ICGx8DC, the largest size. Sign-off's worst clock slew at TT fell to
47.0 ps.

``make views-check`` failed on r11 by up to 2.5 ps: every clk_f-related
figure of the models came out 1.2 to 2.5 ps later than the block's own
timing, and the clk_ring ports agreed. The clk_f pin's net ran 60 um to the
divider clock buffer beside the dividers, so the model lumped that wire into
an 11.2 fF pin, which the harness's BUFx4 drives more slowly than the
block's driver drives the same wire with its resistance. The buffer now
stands beside the pin and drives the wire to the dividers. The pin's model
capacitance fell to 4.0 fF, and every figure agrees within 0.8 ps but for
the ``fc_`` and ``dsc_`` inputs' earliest arrival in func mode, whose
difference of up to 6.0 ps is the explained common-path credit
(``runs/r12/views_timing.rst``).

The moved buffer changed the tree stage's balance a little: the bypass chain
now has 5 buffers and arrives 13 ps after the divider at FF (3 buffers and
1.2 ps before), and the timing stage's setup repair, from a similar start
(WNS -13.5 against -11.3 ps), inserted 1,809 buffers where the layout
without the change inserted 96. This raised the routed cells from 56,397 to
59,361. The cause of the larger repair was not traced.

Before and after
----------------

.. list-table:: r10 (release 1.0), r11 and r12; sign-off and make measure figures
   :header-rows: 1

   * - figure
     - r10
     - r11
     - r12
   * - standard-cell power on the workload, TT (clock + sequential + combinational)
     - 32.5 mW (6.6 + 18.8 + 7.1)
     - 22.4 mW (5.1 + 11.7 + 5.5)
     - 22.4 mW (5.2 + 11.7 + 5.5)
   * - memories, leakage, whole block
     - 116.5, 2.9, 149.0 mW
     - 116.5, 2.9, 138.9 mW
     - 116.5, 3.0, 139.0 mW
   * - cells after synthesis, placed, routed
     - 60,301, 68,658, 75,167
     - 47,462, 53,870, 57,099
     - 47,462, 53,870, 59,361
   * - cell area, routed
     - 11,259 um2
     - 9,739 um2
     - 9,895 um2
   * - hold buffers, routed
     - 6,305 (8.4%)
     - 2,918 (5.1%)
     - 3,450 (5.8%), 1,040 of them from global routing's setup repair
   * - outline, die area
     - 252.99 by 248.4 um, 62,843 um2
     - 249.534 by 239.76 um, 59,828 um2
     - as r11
   * - utilisation of the L
     - 53.0%
     - 53.0%
     - 53.4%
   * - setup, func SS / TT / FF
     - +80.4 / +196.6 / +234.8 ps
     - +46.0 / +210.3 / +243.3 ps
     - +45.5 / +167.1 / +211.7 ps
   * - hold, func SS / TT / FF
     - +26.8 / +17.1 / +9.2 ps
     - +12.9 / +10.6 / +7.6 ps
     - +21.5 / +14.9 / +6.1 ps
   * - hold, shift SS / TT / FF
     - +20.5 / +12.1 / +8.3 ps
     - +20.5 / +11.9 / +6.2 ps
     - +16.0 / +13.2 / +7.1 ps
   * - insertion at SS, clk_f / clk_h / clk_q
     - 335 / 335 / 333 ps
     - 335 / 341 / 339 ps
     - 338 / 332 / 327 ps
   * - skew at SS, clk_f / clk_h / clk_q, crossing registers
     - 29 / 20 / 15, 29 ps
     - 30 / 11 / 19, 37 ps
     - 48 / 18 / 31, 39 ps
   * - memory clock lead at SS
     - 58 to 68 ps
     - 64 to 84 ps
     - 45 to 65 ps
   * - worst clock slew at TT
     - within 60 ps
     - 72.8 ps: FAIL
     - 47.0 ps
   * - worst gate enable at SS, clk_f / clk_h / clk_q
     - no gates
     - +123 / +944 / +522 ps
     - +157 / +908 / +493 ps
   * - static IR drop, VDD / VSS
     - 2.62% / 1.85%
     - 2.27% / 2.15%
     - 2.13% / 2.04%
   * - SLVT share
     - 0.72%
     - 1.50%
     - 1.45%
   * - clk_f pin capacitance in the SS model
     - 7.2 fF
     - 11.2 fF
     - 4.0 fF

clk_f skew at SS rose from 30 to 48 ps, within the 80 ps limit. Its cause
was not traced. With the short pin net the clk_f tree reached its registers
19 ps earlier in the tree stage and took two buffers ahead of its root, in
place of one, to meet the latest tree. The memory
lead of 45 to 65 ps still comes from the 90 ps insertion that the tree stage
gives the memory views, and covers the memories' 50 ps of hold.

Hold margin
-----------

``make hold-correlation`` on r12 against the recorded run
(``runs/r12/hold_correlation.rst``): at FF, over endpoints with under 20 ps
of flow slack, the flow is at most 5.8 ps optimistic in func mode (99th
percentile 3.4 ps) and 3.9 ps in shift mode. The margin of 9 ps stays. The
shift-mode ports with 25 ps or more of flow slack are up to 26 ps optimistic
and keep at least 7.1 ps at sign-off. ``make hold-report``: 3,450 hold
buffers, 1,986 of them in the timing stage, 1,040 from global routing and
197 after routing (``runs/r12/hold_buffers.rst``).

Own checks on r12
-----------------

``make measure`` (``runs/r12/measure.txt``, crossing table in
``runs/r12/crossing_table.rst``): every figure within its limit, 157 groups
of crossing endpoints explained, no negative slack. ``make views-check``:
SDC, LEF (notch and 269 ``ib_`` pins against release 1.0) and timing pass.
``make equivalence-final``: EQUIVALENT. ``make scancheck-final``: 16 chains
shift 1,092 cycles. ``make xcheck-final``: 10 control outputs known in all
400 cycles.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - t6, 8f8350a
     - gates sized up after the tree for 65 ps at SS
     - ``--only clocks,slack,electrical``: pass, slew 49.8 ps at TT, setup
       +46.2 ps, hold +4.6 ps (shift FF); 56,397 routed cells;
       ``make views-check`` failed on 20 figures by 2.0 to 2.5 ps
   * - r12, 988e740
     - divider clock buffer beside the clk_f pin
     - ``make views-check`` passes; whole sign-off SIGNOFF PASS

Release runs
------------

``signoff run signoff/fcib_tx.toml --release`` on r12 gave SIGNOFF PASS with
30 checks and record 19 of 19 (``runs/r12/release.txt``). ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of d25e36a with an empty build
folder passed every step in 39 minutes, and its DEF, views and
``runs/signoff.csv`` were byte for byte those committed
(``runs/r12/make_signoff.txt``). Sign-off's DRC judged 509 of the 600
windows over 19 draws, all without a violation; 40 of the other 91 lie deep
in the notch (``runs/r12/drc_draws.rst``).
