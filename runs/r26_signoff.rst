r26: revision B's hold budget and one make signoff
==================================================

Run r26 signs off all five levels with one ``make signoff`` from a clean
clone of commit b8ca5ea, with an empty build folder and an empty HOME
(``runs/r26/make_signoff.txt``). The base, the change, the grade and the
derivative are built by the same settings as in r25 and gave r25's routed
DEFs again. Revision B keeps r25's placement and trees, and its route
stage now gives the registers of short hold paths their RVT twins before
the routed repair. Every layout used 8 threads.

Revision B's hold buffers
-------------------------

r25's revision B took 1,762 hold buffers, with two classes over their
budgets: within clk_h 332 against 330, and crossing clk_h to clk_f 456
against 450. Nearly every one of them delays a hop with no logic: from
u_ing.pin_data into u_ing.ing_data, which pays for the ``fc_`` registers'
45 ps lead, and from u_ing.ing_data into u_stg.beat_data, which pays for the
5% derate on both branches below the divider. Changes of the trees to
take these back moved other classes (r25's t5 to t15).

The launch registers of both hops have hundreds of ps of setup slack at SS
(u_ing.ing_data[445] +751 ps at its QN pin, u_ing.pin_data[275] +1,760
ps). Their RVT twins have the same footprint and pins and a clock to
output about 7 ps later than LVT and 11 ps later than SLVT at FF (SDFHx1,
from the kit's Liberty at the middle of the tables). On r25's routed
database before the repair, with the flow's constraints at both corners,
445 hops of the crossing and 353 of the class within clk_h were short of
the 9 ps margin. With their launch registers swapped in the same session
274 and 176 were, and 1,814 short ends in all became 1,408.

The route stage now does this before the repair on extracted wires: every
scan register that launches a hold path short of the margin takes its RVT
twin, if each of its pins keeps at least 60 ps of setup slack at SS
(``hold_launch_setup_slack`` in ``revb/settings.tcl``; the other levels
leave it at 0 and swap nothing). Two trials were run:

.. list-table::
   :header-rows: 1
   :widths: 8 46 12 34

   * - trial
     - change
     - hold buffers
     - classes over their budgets
   * - t16
     - the RVT sequential library read in every stage
     - 1,481
     - trees rebuilt (clk_h mean 286.6 ps at SS against 302.8 ps);
       within clk_ring 79, clk_h to clk_f 451, ``ring_`` 55
   * - t17
     - the library read from the route stage on
     - 1,183
     - none

In t16 the extra library changed the cells that the timing-driven repairs
of global placement took, and every stage after it moved. From t17 on the
stages before routing read the libraries as in r25, and the placement,
tree and global-route DEFs are byte-equal to r25's. r26 is t17's layout
(routed DEF 42a3cd8d). Its route stage logs:

::

   route: 1112 registers that launch short hold paths took _ASAP7_75t_R, 0 kept for setup
   hold buffers: 1183 in 1159 chains, 80.0 um2, 2.2% of 53895 cells (standard cells without taps) in 5_3_shift
   PASS  20 budgeted classes within budget (revb/hold_budget.csv)

Of the 1,112 registers, 445 are u_ing.ing_data and 333 u_ing.pin_data (of
512 each), 99 u_pkt.pdsc_data and 42 u_xqe.u_dsc_in.pin_word; 202 of them
were SLVT (192 of the u_ing.pin_data registers) and the rest LVT. The
equivalence and netlist-copy checks now read the RVT sequential library
too, and the routed netlist is proved equivalent to the RTL
(``make revb-checks``).

.. list-table:: Revision B's hold buffers by class
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - class
     - r23
     - r25
     - r26
     - budget
   * - within clk_f
     - 119
     - 17
     - 4
     - 150
   * - within clk_h
     - 309
     - 332
     - 174
     - 330
   * - within clk_q
     - 1
     - 7
     - 0
     - 10
   * - within clk_ring
     - 0
     - 0
     - 0
     - 10
   * - crossing clk_f to clk_h
     - 5
     - 5
     - 4
     - 10
   * - crossing clk_f to clk_q
     - 217
     - 214
     - 180
     - 240
   * - crossing clk_h to clk_f
     - 426
     - 456
     - 283
     - 450
   * - crossing clk_h to clk_q
     - 0
     - 1
     - 0
     - 10
   * - crossing clk_q to clk_f
     - 182
     - 161
     - 79
     - 200
   * - crossing clk_q to clk_h
     - 1
     - 1
     - 1
     - 10
   * - memory inputs
     - 28
     - 0
     - 0
     - 30
   * - scan SI
     - 170
     - 146
     - 61
     - 200
   * - ports ``fc_``
     - 365
     - 311
     - 286
     - 380
   * - ports ``dsc_``
     - 99
     - 65
     - 65
     - 110
   * - ports ``ib_``, ``ring_``, other
     - 8, 44, 2
     - 4, 37, 2
     - 4, 37, 2
     - 10, 50, 10
   * - ring
     - 0
     - 3
     - 3
     - 10
   * - scan_en
     - 0
     - 0
     - 0
     - 0
   * - all
     - 1,976
     - 1,762
     - 1,183
     - 2,000

The full table is ``runs/r26/hold_buffers_revb.rst``. 997 hold buffers
were added at 5_2_route and 186 at 5_3_shift (r25: 1,613 and 149). The
shift-mode repair swaps no register, and the crossing from clk_f into
clk_q keeps 147 shift-mode buffers.

Sign-off
--------

``make -j 3 signoff SIGNOFF_ARGS="--record -j 3"`` ran in a clean clone of
b8ca5ea beside a copy of the lock, with an empty build folder and an empty
HOME, from 15:00 to 17:15 UTC (135 minutes, at most about 41 GB of memory
in use). It laid out all five levels, wrote their views, ran each level's
whole sign-off with ``--record`` and then the level's own checks
(``runs/r26/make_signoff.txt``):

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - level
     - sign-off
     - own checks
   * - ``fcib_tx``
     - SIGNOFF PASS, 29 passed
     - all passed; skew over every clock pin open (pending)
   * - ``fcib_tx_eco1``
     - SIGNOFF PASS, 29 passed
     - all passed; skew open as above
   * - ``fcib_tx_fast``
     - SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim
       (the reset_timing case at the grade's period, DR-23)
     - all passed; skew open
   * - ``fcib_tx_wide``
     - SIGNOFF PASS, 29 passed
     - all passed; skew open, clk_f at FF too
   * - ``fcib_tx_revb``
     - SIGNOFF OPEN, 28 passed; open: goals (cell power 21.926 mW against
       21.7 mW)
     - all passed, the hold budget included; skew open

::

   make signoff: all passed, open with pending rows: fcib_tx_revb fcib_tx_fast

The routed DEFs of the base, the change, the grade and the derivative came
out as r25's (6efcc5ba, 8dac0822, 060eef42, b0b56aa1), and their figures
(``runs/r26/figures_*.txt``) equal r25's line for line. ``runs/signoff.csv``
changed only in revision B's rows. Revision B's committed views were
replaced by this layout's before the run (b8ca5ea), since sign-off compares
them with the views that each run writes. Coverage and mutants ran on every
level but the grade: lines and branches 100%, mutants 93.3% with the two
survivors of earlier runs (``u_stg.queue_count[1]`` inverted and
``u_xqe.qps_re`` stuck at 1), control mutants 100%.

Revision B
----------

.. list-table:: Revision B in r25 and r26 (SS unless named)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r25
     - r26
     - target
   * - worst func setup (ps)
     - +132.3
     - +132.3
     - at least 0
   * - worst hold, func / shift, FF (ps)
     - +6.9 / +0.1
     - +7.9 / +1.7
     - at least 0
   * - clk_f insertion (ps)
     - 332.5
     - 332.5
     - at most 350
   * - clk_h and clk_q insertion (ps)
     - 359.2, 340.1
     - 359.2, 340.1
     - at most 420
   * - crossing registers spread (ps)
     - 73.1
     - 73.2
     - at most 80
   * - placed cells (after synthesis)
     - 54,474 (47,374)
     - 53,895 (47,374)
     - at most 55,000
   * - hold buffers
     - 1,762
     - 1,183
     - at most 2,000
   * - RVT cells
     - 0
     - 1,112 (2.06%)
     - 
   * - SLVT share
     - 2.26%
     - 1.91%
     - at most 25%
   * - cell area (um2)
     - 9,386.4
     - 9,342.8
     - 
   * - cell power on the workload, TT (mW)
     - 22.050
     - 21.926
     - at most 21.7
   * - IR drop, worst rail (%)
     - 2.66
     - 2.66
     - at most 3

Revision B's cell power is 21.926 mW (clock 5.100, sequential 11.657,
combinational 5.169), 0.124 mW below r25 but 0.226 mW over its goal, and
stays open in ``signoff/pending``. The worst shift-mode hold at FF rose
from +0.1 to +1.7 ps, and the worst func hold at FF from +6.9 to +7.9 ps
(``runs/r26/figures_fcib_tx_revb.txt``). The global route ends at 114
tracks over capacity, which the detailed router closed with no marker;
utilisation of the L is 52.2% (``runs/r26/measure_fcib_tx_revb.txt``).

Not run or not met
------------------

* Revision B's cell power, 21.926 mW against 21.7 mW, stays open on r23's
  three attempts; no attempt aimed at power was made.
* Skew over every clock pin, as in r25 (``signoff/pending``, DR-38).
* The grade's reset_timing case at the grade's period (DR-23).
* DRC: sign-off's default draw only (120 of 600 windows on each level), 0
  violations; no other seed was drawn on r26's layouts.
* The trial t16 and t17 layouts were judged by the hold report; only t17's
  layout, rebuilt as r26, was signed off. The RVT twins are chosen on the
  func-mode report of the route stage alone; shift-mode ends keep their
  cells.
* The probe of the swap on r25's pre-repair database was a session of its
  own and is not part of the flow.
* CI: ``.ci/run`` on a clean clone of 178dd34 with an empty HOME: 24
  passed, 0 failed, in 27 minutes.
