r25: the corrected ring case, revision B's hold buffers and one make signoff
============================================================================

Run r25 signs off all five levels with one ``make signoff`` from a clean
clone of commit 7aae74e, with an empty build folder and an empty HOME
(``runs/r25/make_signoff.txt``). The base, the change, the grade and the
derivative are built by the same flow, settings and RTL as in r24 and gave
r24's routed DEFs again. Revision B is laid out anew with three settings of
its own. Every layout used 8 threads.

The locked ring case
--------------------

The locked bench now expects the data word of a ring request to follow its
command: a request whose command reaches the node at the second clk_ring
edge after rst_ring_n rises is dropped whole, and one at the third edge or
later passes whole. This is the Register ring rule of *fcib_tx interface*.
The case reset_timing seed 2 passes on the repaired RTL of every level at
release 1.2's clocks. On the RTL before the repair (5838246), run in the
simulator from random start 2 with the new bench, it fails:

::

   ERROR 9797.4 ns ring: ring_out_valid in reset, word 40000742
   BENCH FAIL

At the grade's period the case still misses, now only for its listed
reason (DR-23): "no descriptor taken at the first dsc_in_ready after the
reset". The bench, gate-level, coverage and mutant rows of the case left
the pending list on every level except the grade, and ``make randomstart``
no longer holds reset_timing open: all six random-start runs pass. In the
base's function check (lock, design, bench, coverage, mutants) lines and
branches were covered to 100% and the mutants passed with two survivors,
the two of earlier runs (``u_stg.queue_count[1]`` inverted and
``u_xqe.qps_re`` stuck at 1).

Revision B's hold buffers
-------------------------

r24's revision B took 2,173 hold buffers, with 8 of its 20 classes over
their budgets. Three causes were found and mended, each by a setting of
revision B.

*The bypass chain rounds to whole buffers.* The chain ahead of the bypass
inputs is built of BUFx4 cells, about 13 ps each at the fast corner, and
takes the count nearest its target. Aimed at the dividers (lead 0), it took
5 buffers and came 10.5 ps after them, so in shift mode the divided trees
came later than in func mode, and the ``fc_`` input registers came after
shift mode's input reference (833 ``fc_`` buffers in t2). Aimed 22 ps
ahead (r24), it took 3 buffers and came 16.4 ps ahead, so the shift paths
from clk_h and clk_q into clk_f and from the clk_q counter snapshots into
the ring took 167, 57 and 46 buffers. A target half a step ahead (7 ps)
takes 4 buffers, 2.9 ps ahead of the dividers.

*dsc_clk aimed at its registers' mean.* dsc_clk was aimed at the mean
arrival of its interface's registers at the slow corner, which left it
14 ps ahead of the ``dsc_`` input registers at the fast corner, and the
inputs into u_xqe.u_dsc_in.pin_word took 200 hold buffers in func mode.
Aimed 20 ps later, it took 68.

*Hold buffers of the setup repairs.* The setup repairs after placement and
in the timing stage also buffer hold ends that miss on the estimate: 32
buffers on memory inputs under ideal clocks (16 ends, u_stg and u_xqe
memories), whose hold the trees' memory lead meets, and 62 in the timing
stage. Revision B repairs hold once on extracted wires, so these now come
out after the timing stage's setup repair (``setup_repair_keeps_hold``),
and the routed repair adds what the extracted wires need.

Trials were judged by ``make revb-hold-budget`` on the routed layout. The
trees of revision B change with any setting that the tree stage reads, so
that a trial which moves the port registers' lead or adds an early master
builds other trees, and classes far from the change move by tens of
buffers (t5 to t7, t13 to t15). The trials are numbered on from r24's t1
(no t11 was run), each with its change against r24's settings or an
earlier trial:

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 38

   * - trial
     - change
     - hold buffers
     - classes over their budgets
   * - t2
     - bypass aimed at the dividers (5 buffers, 10.5 ps after), dsc_clk
       20 ps later
     - 2,440
     - ``fc_`` 833, within clk_h 351, clk_f to clk_q 280, ``ring_`` 59,
       memory inputs 32
   * - t3, t4
     - bypass 11 and 7 ps ahead (both 4 buffers, the same DEF), dsc_clk
       20 ps later
     - 1,847
     - within clk_h 342, clk_h to clk_f 456, clk_h to clk_q 18, memory
       inputs 32
   * - t5, t6, t7
     - t4 with the port registers 42, 44 and 43 ps ahead at SS
     - 1,961, 1,855, 1,801
     - trees rebuilt; clk_h to clk_f 526, 489, 484 and clk_q to clk_f
       267, 236, 229, with one or two further classes
   * - t8
     - t4 with the setup repairs' hold buffers out after each setup
       repair
     - 1,778
     - trees rebuilt; within clk_h 341, clk_h to clk_f 467, clk_q to
       clk_f 247
   * - t9
     - t8 with the port registers 42 ps ahead
     - 1,871
     - clk_h to clk_f 470, clk_q to clk_f 225
   * - t10
     - t9 with a buffer ahead of the dividers (threshold 5 ps)
     - 1,867
     - clk_h to clk_f 497 (156 of them in shift mode, which the buffer
       does not delay), ``fc_`` 432
   * - t12
     - t4 with the setup repairs' hold buffers out after the timing
       stage's setup repair, t4's trees
     - 1,762
     - within clk_h 332, clk_h to clk_f 456
   * - t13
     - t12 with the port registers 44 ps ahead
     - 1,963
     - trees rebuilt; within clk_ring 31, clk_h to clk_f 484, clk_q to
       clk_f 229
   * - t14, t15
     - t12 with u_ing.ing_data and u_stg.beat_data, or u_stg.beat_data
       alone, on an early master 10 ps ahead at SS
     - 2,012, 1,932
     - trees rebuilt; t15 met clk_h to clk_f at 386 but missed clk_q to
       clk_f (297), within clk_h (352), within clk_ring (49) and three
       more

t12 is revision B's r25 layout; the early master of t14 and t15 was not
kept in the flow. It misses two budgets narrowly. Within clk_h, the 512
hops from u_ing.pin_data into u_ing.ing_data pay for the ``fc_`` input
registers' 45 ps lead (332 against 330). The crossing from clk_h to clk_f
is u_ing.ing_data into u_stg.beat_data in func mode: after the routed
balance clk_f comes 6.5 ps ahead of clk_h at SS, and u_stg.beat_data is
clocked 8.7 ps ahead of u_ing.ing_data at FF, but the derate on both
branches below the divider still asks for delay on 456 of the 512 hops
(against 450). Both stand in ``signoff/pending``.

.. list-table:: Revision B's hold buffers by class
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - class
     - r23
     - r24
     - r25
     - budget
   * - within clk_f
     - 119
     - 17
     - 17
     - 150
   * - within clk_h
     - 309
     - 344
     - 332
     - 330
   * - within clk_q
     - 1
     - 9
     - 7
     - 10
   * - within clk_ring
     - 0
     - 46
     - 0
     - 10
   * - crossing clk_f to clk_h
     - 5
     - 2
     - 5
     - 10
   * - crossing clk_f to clk_q
     - 217
     - 108
     - 214
     - 240
   * - crossing clk_h to clk_f
     - 426
     - 627
     - 456
     - 450
   * - crossing clk_h to clk_q
     - 0
     - 20
     - 1
     - 10
   * - crossing clk_q to clk_f
     - 182
     - 219
     - 161
     - 200
   * - crossing clk_q to clk_h
     - 1
     - 1
     - 1
     - 10
   * - memory inputs
     - 28
     - 32
     - 0
     - 30
   * - scan SI
     - 170
     - 158
     - 146
     - 200
   * - scan_en
     - 0
     - 0
     - 0
     - 0
   * - ports ``fc_``
     - 365
     - 342
     - 311
     - 380
   * - ports ``dsc_``
     - 99
     - 200
     - 65
     - 110
   * - ports ``ib_``
     - 8
     - 4
     - 4
     - 10
   * - ports ``ring_``
     - 44
     - 37
     - 37
     - 50
   * - ports other
     - 2
     - 3
     - 2
     - 10
   * - ring
     - 0
     - 4
     - 3
     - 10
   * - all
     - 1,976
     - 2,173
     - 1,762
     - 2,000

The grade's own equivalence run
-------------------------------

The copy of a routed netlist that the equivalence checker reads hangs each
gated flop back on its slice gate of synthesis, once every slice of the
group takes the same clock, enable and scan enable. On the grade, timing
repair had rebuilt the enable of one slice of
``u_stg.g_bank[0].g_col[1].u_cg_ram_wdata`` (slice 0 through AND2 and OR2,
slice 1 through one AO21 of the same nets), so r24's run stopped before
its proof. ``scripts/netlist_copy.py`` now compares the enables as logic
functions of the nets where their cones meet or end, from the cells'
Liberty functions, and the grade's routed netlist is proved equivalent in
12 s (4,975 flops back on their gates, 206 groups). Its unit tests
(``scripts/test_netlist_copy.py``, in CI) pass a copied gate of another
size and a rebuilt enable of the same function, and fail an enable on other
inputs and one of another function; without the change the copied gate
fails.

Sign-off
--------

``make -j 3 signoff SIGNOFF_ARGS="--record -j 3"`` ran in a clean clone of
7aae74e beside a copy of the lock, with an empty build folder and an empty
HOME, from 11:16 to 13:27 UTC (130 minutes, at most about 41 GB of memory
in use). It laid out all five levels, wrote their views, ran each level's
whole sign-off with ``--record`` and then the level's own checks
(``runs/r25/make_signoff.txt``):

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
     - all passed, equivalence of the routed netlist included; skew open
   * - ``fcib_tx_wide``
     - SIGNOFF PASS, 29 passed
     - all passed; skew open, clk_f at FF too
   * - ``fcib_tx_revb``
     - SIGNOFF OPEN, 28 passed; open: goals (cell power 22.05 mW against
       21.7 mW)
     - the hold budget failed (two classes over); the rest passed; skew
       open

The make target closed with "failed: revb-hold-budget-fcib_tx_revb". The
routed DEFs of the base, the change, the grade and the derivative came out
as r24's (6efcc5ba, 8dac0822, 060eef42, b0b56aa1), and ``runs/signoff.csv``
changed only in revision B's rows; revision B's DEF is 99089ef2, the same as
trial t12's. The crossing tables name the commit "with local changes",
which is the ``runs/signoff.csv`` that ``--record`` writes. Coverage and
mutants ran on every level but the grade: lines and branches 100%, mutants
93.3% with the two survivors above, control mutants 100%.

Revision B's worst shift-mode hold at FF is +0.1 ps, on fc_data[436] into
u_ing.pin_data[436] against the register nearest the mean clock arrival
(+6.8 ps in r24). In shift mode the ``fc_`` registers now take their clock
about 13 ps later than in r24, since the bypass comes 2.9 ps ahead of the
dividers instead of 16.4 ps. The flow's hold report gives this end
+10.7 ps in the flow's own constraints, so the flow's 9 ps margin was spent
on the difference between the two timings of this end. It passes, with no
margin left, and the hold correlation of this end was not traced further.

Figures by level
----------------

.. list-table:: r25 by level (SS unless named; the four unchanged layouts as in r24)
   :header-rows: 1
   :widths: 26 15 15 15 15 15

   * - figure
     - fcib_tx
     - fcib_tx_eco1
     - fcib_tx_fast
     - fcib_tx_wide
     - fcib_tx_revb
   * - sign-off
     - PASS
     - PASS
     - OPEN
     - PASS
     - OPEN
   * - worst func setup (ps)
     - +38.3
     - +46.7
     - +35.4
     - +53.3
     - +132.3
   * - worst hold, func / shift, FF (ps)
     - +6.9 / +4.1
     - +4.3 / +2.6
     - +7.6 / +6.8
     - +7.0 / +7.9
     - +6.9 / +0.1
   * - clk_f insertion (ps)
     - 342.1
     - 343.2
     - 328.7
     - 346.9
     - 332.5
   * - clk_f skew, all pins (registers) (ps)
     - 110.7 (55.3)
     - 108.3 (52.2)
     - 103.4 (25.4)
     - 115.1 (47.4)
     - 92.8 (25.5)
   * - clk_q skew, all pins (registers) (ps)
     - 98.7 (37.1)
     - 114.1 (48.5)
     - 90.3 (23.1)
     - 91.2 (24.3)
     - 104.4 (63.9)
   * - clk_h skew (ps)
     - 21.0
     - 54.6
     - 22.2
     - 55.5
     - 74.5
   * - crossing registers spread (ps)
     - 48.1
     - 48.5
     - 23.4
     - 55.5
     - 73.1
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
     - 54,474 (47,374)
   * - hold buffers
     - 2,824
     - 2,725
     - 3,199
     - 3,086
     - 1,762
   * - cell power on the workload, TT (mW)
     - 22.348
     - 22.041
     - 24.622
     - 21.728
     - 22.050
   * - IR drop, worst rail (%)
     - 2.03
     - 2.10
     - 2.85
     - 1.59
     - 2.66

Revision B against r24: cell area 9,386.4 against 9,415.9 um2, cell power
22.050 against 22.089 mW (clock 5.104, sequential 11.733, combinational
5.213), global route ending at 114 tracks over capacity, which the detailed
router closed with no marker, utilisation of the L 52.3%
(``runs/r25/figures_fcib_tx_revb.txt``, ``runs/r25/measure_fcib_tx_revb.txt``).

Not run or not met
------------------

* Revision B's hold budget: two classes over by 2 and 6 buffers (above).
* Revision B's cell power, 22.05 mW against 21.7 mW, stays open on r23's
  three attempts; no new attempt was made.
* Skew over every clock pin, as in r24 (``signoff/pending``, DR-38).
* The grade's reset_timing case at the grade's period (DR-23).
* DRC: sign-off's default draw only (120 of 600 windows on each level), 0
  violations; no other seed was drawn on r25's layouts.
* The trial layouts were judged by the hold report alone; only t12 was
  signed off.
* CI: ``.ci/run`` on a clean clone of 059b474 gave 23 passed and 1 failed:
  the port comparison found the row of the locked case on the candidate and
  the change's copy unused, since both now pass it. The row went (d78f2f9),
  and ``make port-compare`` then passed (``runs/r25/port_compare.txt``).
  ``.ci/run`` on a clean clone of d78f2f9 with an empty HOME: 24 passed,
  0 failed, in 21 minutes.
