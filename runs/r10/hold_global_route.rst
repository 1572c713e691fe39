Hold buffers at global routing
==============================

In r10 the global routing stage (``5_1_grt``) added 2,656 hold buffers, 42%
of those added after the clock trees. The stage now repairs setup only, and
hold is repaired before global routing and on extracted wires. From r10's
``4_3_shift`` the change saves 935 hold buffers and 65 um2 with the same
routed hold and setup slack.

Cause
-----

Every figure below was taken on r10's databases with
``flow/hold_cause.tcl`` (``make hold-cause``), which writes the hold slack
of every endpoint and the clock arrival at every register clock pin, and
compared with ``scripts/hold_cause.py``. Three views of the same tree are
compared: the placement estimate of ``4_3_shift``, the global-route estimate
of ``4_3_shift`` after the stage's own global route, and the extraction of
``5_2_route``. The tree is the same in all three.

.. list-table:: Mean late clock arrival at the registers, FF (ps)
   :header-rows: 1

   * - clock
     - placement estimate
     - global-route estimate
     - extraction
   * - clk_f
     - 216.6
     - 230.0
     - 205.2
   * - clk_h
     - 219.8
     - 234.0
     - 210.5
   * - clk_q
     - 210.6
     - 215.3
     - 200.5
   * - clk_ring
     - 60.1
     - 60.8
     - 57.3
   * - clk_f less clk_q
     - 6.0
     - 14.7
     - 4.7
   * - clk_h less clk_q
     - 9.2
     - 18.7
     - 10.0

The global-route estimate puts the clk_f and clk_h trees 22 to 25 ps late
against extraction and clk_q 13 to 15 ps late, so it moves these trees 9 to
10 ps against clk_q. The placement estimate is about 10 ps late on every
core tree, and its skew between trees agrees with extraction within 2 ps.
At SS the figures are alike (clk_f 339.9, 356.1 and 322.0 ps).

The router puts the leaf nets, those that reach register or memory clock
pins, mostly on M2 and M3, and the trunks on M6 and M7 under the tree's
double-spacing rule.

.. list-table:: Routed clock wire of r10 and its parasitics per um of routed length
   :header-rows: 1

   * - nets
     - length
     - layers
     - C placement, global route, extraction (fF/um)
     - R placement, global route, extraction (ohm/um)
   * - 441 leaves
     - 15,138 um
     - M2 31%, M3 42%, M4 17%, M5 5%, M6 3%, M7 2%
     - 0.162, 0.178, 0.165
     - 44, 80, 70
   * - 82 trunks
     - 5,649 um
     - M4 7%, M5 13%, M6 43%, M7 36%
     - 0.148, 0.167, 0.135
     - 22, 24, 22

The leaves' R from extraction is 1.6 times the M5 estimate, but their wire
delay is small in every view: from the leaf buffer to its clock pins it is
1.60 ps on average at placement, 2.65 on global routes and 1.98 extracted
(FF, late). The M5 estimate of the leaves therefore moves the arrivals by
about 0.4 ps. The error of the global-route view lies on the trunks, where
its capacitance is 24% over extraction and a trunk wire such as
clkbuf_0_clk_f to clkbuf_1_0_0_clk_f takes 9.7 ps against 6.4 extracted.

The change of hold slack from placement to global routes, split into the
launch side, the data path from the first output and the required time, on
paths that kept their cells (FF, ends under 15 ps in either view):

.. list-table:: Placement estimate to global-route estimate (ps)
   :header-rows: 1

   * - ends
     - count
     - slack
     - launch
     - data
     - required
   * - scan SI within clk_f
     - 2,349
     - -0.30
     - +11.65
     - +0.08
     - +12.02
   * - fc_ inputs into clk_h
     - 310
     - -9.65
     - +11.05
     - -5.13
     - +15.57
   * - clk_q into clk_f
     - 247
     - -9.58
     - +4.26
     - +0.12
     - +13.96
   * - dsc_ inputs into clk_q
     - 123
     - -8.97
     - -0.49
     - -4.92
     - +3.56
   * - clk_h into clk_f
     - 53
     - -5.74
     - +12.52
     - -0.33
     - +17.93

Ends within one tree lose nothing, since the clock moves on both sides.
Crossings into clk_f lose 6 to 10 ps through the clock, and the port inputs
lose 5 ps on the data side, where the placement estimate leads long pin
nets round closed layers. From global routes to extraction the data paths
between registers change by 0.05 ps or less on average (clk_ring inputs
1.6 ps), so the global-route view is right for data and wrong for the
clock. The derate adds 1.9 ps to the clk_f move at FF
(late +13.5 against early +11.6 ps).

The repair itself accounts for most of the buffers. Only 87 endpoints were
under the 6 ps margin when the stage's hold repair started (worst -0.06 ps,
the setup repair having mended the worst ends). The repair met the margin
after 965 buffers and went on to 2,536, padding ends that already met it.
Chains counted from the stage's new cells show 99 cells before ends that
were under the margin, 2,292 before ends with 6 ps or more and 265 before
logic. The padded crossings ended at a mean extracted slack of 46.9 ps
(clk_h into clk_f), 59.5 ps (clk_q into clk_f) and 60.3 ps (dsc_ inputs)
in ``5_2_route``. Limited to ends that miss the margin, the same repair
adds 61 buffers. Neither clock view mends this. With the extracted clock
nets read over the global-route estimate the stage's hold repair still adds
2,596 buffers, and with those of the placement estimate 2,667, against
2,536 on the estimate alone.

The cause is the stage itself: it repairs hold in a view whose clock is
off by 9 to 10 ps between trees, and the repair pads every end that meets
the margin narrowly in that view. Placement gets the skew right, and
extraction gets both the skew and the data right.

Change
------

``flow/grt.tcl`` keeps the global route, the timing reports, repair_design
and the setup repair, and drops the hold repair. Hold is then repaired in
``4_2_timing`` and ``4_3_shift`` on the placement estimate and in
``5_2_route`` and ``5_3_shift`` on extracted wires, with the margin
unchanged. The setup repair of the stage still mends hold that it breaks
(120 buffers, as in r10).

Experiment
----------

Both flows ran ``5_1_grt``, ``5_2_route`` and ``5_3_shift`` from r10's
``4_3_shift`` database with 4 threads, in build folders of their own. The
earlier stages are those of r10. The r10 flow at 4 threads gave r10's
counts and tables exactly. Hold buffers per stage are the repair logs'
counts, and the totals, classes and flow slacks come from ``make
hold-report`` on ``5_3_shift``.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r10 flow
     - setup only at global routing
   * - hold buffers at 4_2_timing and 4_3_shift
     - 2,438
     - 2,438
   * - hold buffers at 5_1_grt
     - 2,656
     - 120
   * - hold buffers at 5_2_route
     - 1,049
     - 2,650
   * - hold buffers at 5_3_shift
     - 0
     - 0
   * - hold buffers in the routed database
     - 6,305 (418.8 um2)
     - 5,370 (353.6 um2)
   * - standard cells, routed
     - 75,167
     - 74,232
   * - 5_1_grt, worst hold / setup after the stage
     - +6.52 / +24.71 ps
     - -0.06 / +24.71 ps
   * - 5_2_route extracted, before its repair
     - +5.55 / +48.78 ps
     - -9.77 / +47.68 ps
   * - 5_2_route extracted, after its repair
     - +9.26 / +48.70 ps
     - +9.28 / +47.61 ps
   * - 5_3_shift extracted, shift-mode hold
     - +9.29 ps
     - +9.31 ps
   * - flow hold on 5_3_shift, FF / SS
     - +9.26 / +24.90 ps
     - +9.28 / +24.24 ps
   * - router markers and wiring faults, 5_2 and 5_3
     - 0
     - 0

The stages before global routing report +6.04 ps of hold and +15.88 ps of
setup in both flows.

.. list-table:: Hold buffers by class, added at 5_1_grt and 5_2_route
   :header-rows: 1

   * - class
     - r10 flow
     - setup only at global routing
   * - within clk_f
     - 348 + 2
     - 0 + 5
   * - crossing clk_h to clk_f
     - 764 + 24
     - 0 + 702
   * - crossing clk_q to clk_f
     - 523 + 0
     - 6 + 171
   * - crossing clk_f to clk_q
     - 1 + 43
     - 0 + 40
   * - scan SI
     - 556 + 882
     - 9 + 1,395
   * - ports
     - 454 + 96
     - 105 + 330
   * - all
     - 2,656 + 1,049
     - 120 + 2,650

Sign-off's slack check passed on the new layout after ``5_4_fill`` and
``6_final`` (``signoff run signoff/fcib_tx.toml --only slack``, 36 of 36
items). Its other checks were not run.

.. list-table:: Sign-off slack (ps)
   :header-rows: 1

   * - figure
     - r10
     - setup only at global routing
   * - setup, func SS
     - +80.4
     - +79.1
   * - hold, func SS, TT, FF
     - +26.8, +17.1, +9.2
     - +26.4, +17.1, +9.2
   * - hold, shift SS, TT, FF
     - +20.5, +12.1, +8.3
     - +20.2, +11.9, +7.7

The worst ends are those of r10: ing_data[132] to ing_data[55] in func
mode and the ring_out_data[8] register from its port in shift mode.

The clock-caused classes fall most: within clk_f from 350 to 5 and clk_q
into clk_f from 523 to 177. The routed repair takes on the port inputs
that the placement estimate made look slow and the scan inputs it pads on
extracted wires.

Open
----

The repair on extracted wires also pads ends that meet the margin: it met
64 ends under the margin with 2,650 buffers. The repair after the trees
may do the same on the placement estimate, which was not measured. The
global-route estimate still puts the trees 22 to 25 ps late at FF, which
the stage's setup repair sees, and the reason in the estimator was not
found. The whole sign-off, the routed netlist checks and the flow from a
clean build on the current RTL were not run on this change.
