r10: hold repair at its cause
=============================

r09 passed the whole sign-off with 11,973 hold buffers, 15% of its 80,868
routed cells (``runs/r09/hold_buffers.rst``, ``make hold-report``). Scan
inputs took 6,382 of them and ports 3,261. Between r07 and r08 the flow's
hold margin rose from 5 to 15 ps, which added 5,232 buffers, 5,019 of them on
scan inputs between neighbours of one clock tree, and raised sign-off hold
by about the added margin only. The ring's shift-mode hold rested on
hand-tuned delay chains, because the flow's constraints make the paths
between clk_ring and the core clocks false for hold.

Causes and fixes
----------------

The flow's hold slack was compared with sign-off's, endpoint by endpoint,
on r07 and r09 (``runs/r09/hold_correlation.rst``, ``make
hold-correlation``). The flow is pessimistic at SS and TT at every endpoint
under 60 ps, and at FF it is at most 4.1 ps optimistic below 20 ps of flow
slack. The plan (Constraints, Hold margin) derives 6 ps from this, for FF in
both modes.

The kit's delay cells HB1xp67 to HB4xp67 were barred with the weak cells by
the stock pattern ``*xp*``. They are now freed for hold repair alone (setting
``hold_delay_cells``). HB4xp67 gives 28.6 ps at FF for 0.102 um2, where
BUFx2 gives 11.0 ps for 0.073 um2. The router placed and routed them with no
marker in every run below.

Two new stages read the sign-off shift constraints alone and repair hold
under them: ``4_3_shift`` after the tree stage and ``5_3_shift`` after
detailed routing. They time the paths between clk_ring and the core clocks,
which share clk_f in shift mode, and rst_n against the clk_f pin. The
hand-tuned chains are gone, and so is the flow's own rst_n hold check in
constraints/reset.sdc, which asked for about 300 ps of delay where sign-off's
shift mode had 212 ps to spare in r09.

Experiments
-----------

Each experiment ran the stages from the tree stage of r09 onward, with 6
threads, from r09's ``4_1_cts`` database. The flow changes nothing up to the
tree, and r10's ``3_4_detail`` and ``4_1_cts`` DEFs are byte for byte those
of r09. r10 is the whole flow from a clean
build with 8 threads on commit 5aca744. The hold buffers are the repair
logs' counts (RSZ-0032) for the tree and shift stage, global routing, and
the two routed stages. Flow slack is the final stage's report, with both
corners loaded.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - A
     - B
     - C
     - D
     - r10
   * - hold margin
     - 15 ps
     - 5 ps
     - 5 ps
     - 5 ps
     - 5 ps
     - 6 ps
   * - delay cells
     - no
     - no
     - yes
     - no
     - yes
     - yes
   * - ring and rst_n hold
     - chains, flow rst_n check
     - shift stages, flow rst_n check
     - shift stages, flow rst_n check
     - shift stages
     - shift stages
     - shift stages
   * - hold buffers, tree and shift stage
     - 7,052
     - 3,775
     - 2,435
     - 3,765
     - 2,434
     - 2,438
   * - hold buffers, global routing
     - 2,180
     - 2,226
     - 2,749
     - 2,026
     - 2,604
     - 2,656
   * - hold buffers, routing
     - 2,561
     - 1,228
     - 904
     - 1,180
     - 0
     - 1,049
   * - routed cells (flow count)
     - 80,890
     - 76,289
     - 74,874
     - 76,003
     - 73,809
     - 75,189
   * - cell area (um2)
     - 26,713
     - 26,319
     - 26,142
     - 26,340
     - 26,086
     - 26,155
   * - flow hold, FF, worst clock
     - +15.1
     - +6.8
     - -14.8
     - +9.5
     - +5.8
     - +9.3
   * - flow setup, SS, worst clock
     - +0.9
     - +29.2
     - +8.1
     - +47.1
     - +45.9
     - +48.7

The cell area row counts cells, taps and macros. B left rst_n into its
synchroniser at -14.8 ps in the flow's own view: with delay cells the repair
could not meet that check within the path's 941 ps bound. The check was
pessimistic, and C and D drop it for the shift stages. D passed sign-off's
slack, electrical and clocks checks (func hold FF +6.2 ps, shift hold FF
+6.2 ps, setup SS +89.6 ps). r10 took the 6 ps margin of the derivation on
top of D.

Sign-off of r10
---------------

The whole sign-off of r10, ``signoff run signoff/fcib_tx.toml --record``
from a clean clone of commit 180a172 (the flow of 5aca744), ended in SIGNOFF
PASS: 29 checks passed, among them the goals (die area 62,843 um2 against at most 64,140) and the
committed views,
and frozen, antenna, levels, faults and record had nothing to judge
(``runs/r10/signoff.txt``).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1199 s
   PASS  ir           2 of 2 items passed, 2482 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fcib_tx: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - hold buffers in the routed database (``make hold-report``)
     - 11,973 (946 um2)
     - 6,305 (419 um2)
   * - standard cells, routed
     - 80,868
     - 75,167
   * - standard cell area (um2)
     - 11,816
     - 11,259
   * - utilisation of the L (``make measure``)
     - 54.1%
     - 53.0%
   * - power, workload at TT
     - 150.1 mW
     - 149.0 mW
   * - static drop, VDD and VSS
     - 2.65%, 1.85%
     - 2.62%, 1.85%
   * - setup WNS, func SS, TT, FF
     - +83.7, +212, +242 ps
     - +80.4, +196.6, +234.8 ps
   * - hold WNS, func SS, TT, FF
     - +26.9, +20.4, +13.8 ps
     - +26.8, +17.1, +9.2 ps
   * - hold WNS, shift SS, TT, FF
     - +26.9, +16.9, +9.6 ps
     - +20.5, +12.1, +8.3 ps

The worst hold in func mode at FF is a scan input within u_ing
(ing_data[132] to ing_data[55], 9.2 ps), and in shift mode at FF the
ring_out_data[8] register from its port (8.3 ps), which the flow times against
clk_ring and the shift stages against clk_f. The ring's configuration paths
into clk_q, 9.6 ps in r09 behind hand-placed chains, are now repaired like
every other path.

The hold buffers of r10 by class and stage are in
``runs/r10/hold_buffers.rst``. Scan inputs take 1,857 and ports 1,649. The
buffers that the shift stages add are classed by the flow's worst path
through them, which for a path that only shift mode times is another path;
three land in the ring class.

Global routing still adds about 2,600 hold buffers in every variant. The
flow estimates the tree's wires on M5 before routing, and the global routes
move the clock arrivals enough to open that many endpoints under the margin.
That is left for after the release.

The release run, ``signoff run signoff/fcib_tx.toml --release`` on commit
13a55dd of the same clone (``runs/signoff.csv`` of the run above added),
ended in SIGNOFF PASS with 30 checks passed and record 18 of 18
(``runs/r10/release.txt``). Two more DRC draws (``--seed 3`` and ``4``)
found no violation, and the three draws took 235 of the 650 windows
(``runs/r10/drc_draws.rst``).

Own checks of r10, run from the same clone: ``make measure`` passed every
limit, ``make views-check`` passed 92 groups within 2 ps or explained, and
the equivalence, scan shift and four-state checks of the routed netlist are
in ``runs/r10/own_checks.txt``.
