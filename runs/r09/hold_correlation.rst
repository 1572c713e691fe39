Hold slack of the flow against sign-off, r07 to r09
===================================================

The flow repairs hold at the tree stage, at global routing and last after
detailed routing, on wires extracted with the kit's rules, with both corners
loaded and ``constraints/fcib_tx.sdc``, which leaves test_mode and scan_en
free. Sign-off times each mode alone at SS, TT and FF on its own
extraction. This record compares the two, endpoint by endpoint.

The flow's figure is measured by ``make hold-report``, whose session loads
``5_2_route.odb`` as the route stage does, extracts its wires with the
kit's rules, reads them for each corner, and writes the worst hold slack of
every endpoint over both corners. Its least value equals the route stage's
own last figure (9.5 ps against ``9.546`` in r07's log, 15.1 against
``15.123`` in r09's). Sign-off's figure is the endpoint slack in its
``sta.tsv`` files: for r09 from the whole run of the record, for r07 from
``signoff run signoff/fcib_tx.toml --only slack -j 4`` with its own output
folder on r07's layout (DEF 06ff55bf, 16 minutes, worst hold 3.469 ps as
recorded). Then

.. code-block:: text

   make hold-correlation BUILD=<build folder> HOLD_DIR=build/<run>/hold HOLD_SIGNOFF=<sign-off folder>/timing \
     HOLD_STAGE=5_2_route HOLD_EARLIER='3_3_repair 4_1_cts 4_2_timing 5_1_grt'

takes the flow's slack less sign-off's over the endpoints whose sign-off
hold slack is under 60 ps. A positive difference means that the flow sees
more slack than sign-off does.

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - corner
     - endpoints
     - sign-off WNS (ps)
     - mean
     - 99th percentile
     - most optimistic
     - most pessimistic
   * - r07
     - func
     - SS
     - 14,467
     - +24.6
     - -26.9
     - -19.4
     - -10.5
     - -42.1
   * - r07
     - func
     - TT
     - 24,908
     - +16.0
     - -12.9
     - -7.2
     - -4.4
     - -29.7
   * - r07
     - func
     - FF
     - 31,233
     - +9.3
     - -0.4
     - +4.0
     - +7.9
     - -45.1
   * - r07
     - shift
     - SS
     - 14,440
     - +21.4
     - -26.8
     - -18.8
     - -9.8
     - -42.1
   * - r07
     - shift
     - TT
     - 25,302
     - +11.7
     - -13.0
     - -7.0
     - -2.5
     - -30.9
   * - r07
     - shift
     - FF
     - 31,502
     - +3.5
     - -0.4
     - +4.4
     - +13.8
     - -14.3
   * - r09
     - func
     - SS
     - 10,569
     - +26.9
     - -28.7
     - -21.8
     - -10.4
     - -40.4
   * - r09
     - func
     - TT
     - 24,794
     - +20.4
     - -13.4
     - -8.2
     - -4.1
     - -29.3
   * - r09
     - func
     - FF
     - 31,236
     - +13.8
     - -0.4
     - +4.1
     - +6.8
     - -20.4
   * - r09
     - shift
     - SS
     - 10,552
     - +26.9
     - -28.7
     - -22.0
     - -10.6
     - -40.4
   * - r09
     - shift
     - TT
     - 25,282
     - +16.9
     - -13.6
     - -8.1
     - -4.1
     - -31.6
   * - r09
     - shift
     - FF
     - 31,525
     - +9.6
     - -0.4
     - +4.4
     - +13.1
     - -13.3

At SS and TT the flow is pessimistic at every endpoint, by at least 9.8 and
2.5 ps, because its figure is the worse of its two corners and the fast one
decides. At FF the two agree to -0.4 ps on average, with a spread of a few
ps each way.

At FF by class (ps, mean and most optimistic):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints, r09
     - func, r09
     - shift, r09
     - func, r07
     - shift, r07
   * - within clk_f, clk_h, clk_q, clk_ring
     - 12,961 (func), 12,865 (shift)
     - -1.4 / +4.7
     - -1.4 / +4.7
     - -1.3 / +4.5
     - -1.4 / +4.5
   * - scan inputs (SI)
     - 15,397
     - +0.5 / +3.8
     - +0.5 / +3.8
     - +0.5 / +4.2
     - +0.5 / +4.2
   * - crossing clk_q to clk_f
     - 272 (func), 278 (shift)
     - +2.3 / +5.6
     - +3.5 / +7.0
     - +2.8 / +6.3
     - +3.8 / +7.6
   * - crossing clk_h to clk_f
     - 520
     - -5.3 / +1.9
     - -3.9 / +3.3
     - -4.7 / +2.8
     - -3.4 / +4.1
   * - crossings into clk_h and clk_q
     - 287 (func), 222 (shift)
     - -1.2 / +2.7
     - -4.6 / -1.6
     - -1.8 / +3.6
     - -5.3 / -2.5
   * - memory inputs
     - 1,362
     - +2.8 / +6.8
     - +2.8 / +6.8
     - +2.5 / +7.9
     - +2.5 / +7.9
   * - ports
     - 328 (func), 771 (shift)
     - -7.0 / -1.1
     - -5.4 / +0.7
     - -6.9 / -1.3
     - -5.4 / +1.2
   * - ports of clk_ring
     - 109
     - -2.9 / +1.1
     - +3.8 / +13.1
     - -2.8 / +1.1
     - +3.5 / +13.8

The outliers are few and have their causes:

* ``ring_out_data`` in shift mode, 10 to 14 ps optimistic. Shift mode
  clocks the ring registers from the clk_f pin through the ring bypass,
  whose chain sets them 15 ps ahead of the clk_f registers at FF, and their
  outputs are timed from the mean clk_f arrival. The flow times the same
  ports against clk_ring at its own mean arrival. Their sign-off slack is
  29 ps or more.
* Memory inputs, 2.5 to 2.8 ps optimistic on average and up to 7.9. The
  cause was not looked for.
* Crossings from clk_q into clk_f, 2 to 4 ps optimistic on average and up
  to 7.6. The flow's clk_q registers are clocked 1.7 to 2.6 ps later
  against its clk_f registers than sign-off's at FF (table below), which is
  a later launch.

Divided clocks do not show the mixed-corner latency that a session with
both corners can give a generated clock. The flow takes the divider flops'
clock pins as the source of clk_h and clk_q, and its fast-corner arrival at
every sampled register lies within 5.2 ps of sign-off's FF arrival:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - registers sampled
     - r09 mean (least, most)
     - r07 mean (least, most)
   * - FF
     - clk_f
     - 823
     - -1.6 (-4.4, +0.2)
     - -2.2 (-5.2, +0.2)
   * - FF
     - clk_h
     - 185
     - -1.9 (-2.6, -1.1)
     - -2.2 (-3.1, -1.4)
   * - FF
     - clk_q
     - 260
     - +0.1 (-0.7, +0.5)
     - +0.4 (-0.3, +0.9)
   * - FF
     - clk_ring
     - 21
     - 0.0 (-0.1, +0.1)
     - -0.3 (-0.4, -0.2)
   * - SS
     - clk_f
     - 823
     - -1.3 (-4.6, +0.6)
     - -1.8 (-5.3, +0.5)
   * - SS
     - clk_q
     - 260
     - +1.0 (0.0, +1.6)
     - +1.5 (+0.6, +2.3)

Crossings into the divided clocks are pessimistic in the flow by 1 to 5 ps
on average, and those out of clk_q optimistic by about the 2 ps above.

Paths between clk_ring and the core clocks are false paths for hold in the
flow's SDC, so they are kept out of the tables above. Sign-off's shift mode
times them: 155 such endpoints of r09 (149 of r07) lie under 60 ps at FF,
the worst at 9.6 ps (``u_ring.u_node.config_hold_enable`` to
``u_ring.u_engine.cfg_enable``), and in r07, before the engine's request
synchronisers had their delay chains, at 3.5 ps
(``u_ring.u_node.snapshot_request`` to the first stage of
``u_ring.u_engine.u_snapshot_request_sync``). The path from rst_ring_n to
the clk_ring reset synchroniser is timed in shift mode only, at 12.6 ps at
FF in r09.

The optimism grows with the flow's own slack, so the endpoints that
differ most are far from the margin. Every endpoint more than 5 ps
optimistic has 32 ps or more of flow slack. At FF, without the ports of
clk_ring (ps):

.. list-table::
   :header-rows: 1

   * - flow slack (ps)
     - endpoints, r07
     - r07, 99th percentile / most optimistic
     - endpoints, r09
     - r09, 99th percentile / most optimistic
   * - 0 to 10
     - 15
     - +0.3 / +0.3
     - 0
     -
   * - 10 to 15
     - 2,292
     - +1.3 / +2.6
     - 0
     -
   * - 15 to 20
     - 7,784
     - +1.3 / +4.1
     - 5,058
     - +1.2 / +3.3
   * - 20 to 25
     - 4,291
     - +1.9 / +4.0
     - 5,056
     - +2.0 / +3.8
   * - 25 to 30
     - 3,174
     - +2.6 / +4.7
     - 6,840
     - +2.1 / +4.6
   * - 30 to 40
     - 7,807
     - +4.5 / +6.7
     - 8,435
     - +3.9 / +5.5
   * - 40 to 60
     - 5,914
     - +5.4 / +7.9
     - 5,923
     - +5.6 / +7.0
   * - 60 and over
     - 115
     - +6.9 / +7.0
     - 103
     - +6.7 / +6.8

The counts are those of shift mode, func differs by a few endpoints and
not at all in the figures below 20 ps. The endpoints that the repair leaves
nearest its margin are almost all scan inputs (4,925 of r09's 5,054 func
endpoints under 20 ps).

Not compared: r08, whose endpoint slacks were not computed, since r07 and
r09 bracket it in margin and layout; TT against a flow corner (the flow has
none); and what the flow's earlier repairs saw.
The flow's last repair prices 3,822 nets exactly and reads the others
quickly, where this measurement extracts every net exactly, and both give
the same least slack.
