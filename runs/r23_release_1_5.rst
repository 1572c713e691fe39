r23: revision B, release 1.5
============================

Run r23 is level ``fcib_tx_revb``: release 1.2's function (release 1.1's
RTL with the eco/ patches, no logic patch of its own), synthesised and laid
out anew at release 1.2's clocks in release 1.1's outline, with release
1.2's pins, memories and memory places (plan, Revision B). It was built
with 8 threads by the flow of commit 7cfa2cc with ``revb/settings.tcl``;
trial t15, built with 6 threads from the same settings, gave the same
routed DEF. The tables' figures come from the whole sign-off with
``--record`` (``runs/r23/signoff.txt``) by ``scripts/run_figures.py``
(``runs/r23/figures_r23.txt``, and ``runs/r23/figures_r13.txt`` from r13's
whole run), ``make revb-measure`` (``runs/r23/measure.txt``), ``make
revb-hold-budget`` (``runs/r23/hold_buffers.rst``) and ``make
revb-added-cells`` (``runs/r23/added_cells.rst``). Figures of r14 come from
its own record (``runs/r14_release_1_2.rst``) and ``runs/signoff.csv``.

Where the cells went
--------------------

``make added-cells`` names the stage and the step behind every cell that
r13's flow added after synthesis (plan, Revision B, Where release 1.2's flow
spent cells). Three causes that no record had listed stood out: the 3,874
buffers that timing-driven placement keeps from its own repair, 2,051 of
them on the scan_en tree; the 3,466 setup repair buffers of the repair and
timing stages, 2,967 of them on the scan_en tree; and the 759 hold buffers
that the setup repair on global routes added, although the flow's comment
there said that hold is left for later. The replays of ``make
trace-repair`` reproduced r13's and r19's stage DEFs instance for instance
and traced each repair_design buffer to its rule (16 of r13's 17 for slew,
alone or with capacitance; no fanout or wire-length bound was given).

Causes and fixes
----------------

*scan_en.* The flow's SDC timed scan_en against clk_f at the scan ports'
func budget, so the repair and timing stages buffered its 15,000 loads for
setup that no sign-off mode times. Revision B's SDC gives it the shift
budget, as the speed grade's does. What is left on the scan_en tree in r23
is 850 cells: 831 buffers of timing-driven placement's own repair, which
bounds slew and capacitance on the net as on any other, one port buffer and
18 buffers of the repair stage; no hold buffer stands on a scan_en net, as
sign-off's ``[[inserted]]`` entry ``hold = { scan_en = 0 }`` requires.

*Hold repair in views that routing changes.* Three repairs padded hold in
views that were about to change. The setup repair on global routes also
repairs hold, in a view that puts the clk_f and clk_h trees late (r13: 759
buffers, t1: 1,509); revision B leaves it out (``grt_setup_repair``), since
setup met there with room. The timing and shift stages repaired hold on the
placement estimate of the trees, which the routed steps below shift by up
to 22 ps; revision B repairs hold once, on extracted wires of the routed
trees (``placement_hold_repair``, t10).

*The trees against each other.* The tree stage aims the clk_f root chain at
the latest divided tree with the placement estimate, which foretells the
long clk_f trunk faster than routing makes it. In t3 the routed clk_f came
to 356.2 ps at SS, 7.8 ps after clk_h, and in t11 with 16 ps to spare on
insertion but 15 ps after both divided trees. Two routed steps
(``flow/tree_balance.tcl``) correct this on extracted wires: the root chain
loses a buffer while the latest clk_f register is later than 345 ps (not
needed in r23), and a buffer ahead of the divider flops delays clk_h and
clk_q, and the forwarded clocks with them, in the functional mode while
clk_f is later than both (r23: one buffer; means clk_f 300.7, clk_h 307.6,
clk_q 305.9 ps at SS on the flow's extraction). Shift mode takes the bypass
and keeps its skew between the trees. Leaf clusters of up to 100 um (the
builder's own bound gave 489 tree buffers in t9) took the trees to 333
buffers and the latest divided tree 18 ps earlier, which is what lets clk_f
meet 350 ps with its own structure and no lead.

*Ports.* Shift mode times every input against the mean clk_f arrival. The
``fc_`` and ``dsc_`` input registers take a master whose clock pin the tree
stage gives 45 ps at SS and 30 ps at FF (t3 at 30 ps: ``fc_`` 753, t6 at
45 ps: 429). The tree cannot bring the registers at the far west end of the
clk_h tree ahead of the rest by all of that, and the registers behind them
(u_ing.ing_data) then need delay on the register-to-register hop: the class
within clk_h holds 309 buffers, the price of the 365 left on ``fc_``.

*Crossings into clk_f.* The clk_h and clk_q trees part from clk_f's at the
clk_f pin, so the 5% derates on both clock paths are not taken back as a
common path, about 21 ps at FF on 210 ps of tree. The direct hops from
u_ing.ing_data to u_stg.beat_data and from u_xqe to u_pkt need one buffer
each (426 and 182 in r23). Clocking the capture registers ahead (t2) moved
the need to the next hop, because beat_data feeds previous_data directly.

*Scan chains.* Each chain begins beside its scan_in pin (``scan_chain_plan
fan``; all chains start 15.6 to 22.9 um from their pins, ``make
revb-scan-plan``). Stitched before the tree, neighbours on a chain hung on
leaves of distant branches (378 of t11's 394 scan SI ends); once the tree
stands each run of direct hops is ordered by leaf and branch (t15: 170
buffers).

*Sizing for power.* Sizing down on routed wires (t13) resized 2,725 cells,
took the flow's worst setup from +103.6 to +57.1 ps, added 53 hold buffers
although hold repair was off, and saved no power (22.08 mW). Revision B has
no sizing step; r23's worst func register path at SS is +117.6 ps, above
the +50 ps floor of a metal change, and power is open (below).

Trials
------

Each trial was built in a folder of its own and judged on its routed layout,
which the flow reaches in about seven minutes, from ``make hold-report``,
``make measure`` and, for power, ``signoff run ... --only power`` on a copy
of the configuration that points at the trial's folder. The folders were
removed once their figures were read; the hold tables and power figures
are kept in ``runs/r23/trials/``. Hold counts every hold buffer of the
routed layout, and cells are sign-off's placed_cells (the spares in).

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - trial
     - change
     - hold buffers
     - cells
     - clk_f insertion SS (ps)
     - cell power (mW)
   * - t1
     - scan_en timed as shift mode does, ``fc_`` and ``dsc_`` registers 30
       ps ahead (stopped at global route)
     - 1,509 at global route alone
     - 
     - 
     - 
   * - t2
     - t1 and no setup repair on global routes, clk_f registers fed only
       from clk_h and clk_q clocked ahead
     - 2,860
     - 55,311
     - 373.9
     - 
   * - t3
     - t2 without the early capture registers
     - 3,122
     - 55,487
     - 356.2
     - 
   * - t4
     - divider flops and bypass muxes beside the clk_f pin (stopped at
       the tree)
     - 
     - 
     - 384.8 estimated
     - 
   * - t5
     - tree builder: 50 um between buffers, 25 um clusters, 45 ps skew
       (stopped at the tree)
     - 
     - 
     - 381.9, 328.7, 329.9 estimated
     - 
   * - t6
     - t3 with the port registers 45 ps ahead
     - 2,992
     - 55,445
     - 353.9
     - 22.25
   * - t7
     - t3's global routes with the clk_f root chain cut back on extracted
       wires
     - 
     - 
     - 334.5
     - 
   * - t8
     - placement without timing
     - 
     - 58,093
     - 462.0 before, 333.6 after six chain buffers were cut
     - 
   * - t9
     - t6 with the routed cut-back to 345 ps and the fan scan plan
     - 2,792
     - 55,444
     - 334.4
     - 
   * - t10
     - t9 with hold repaired on extracted wires alone
     - 2,491
     - 55,143
     - 335.5
     - 
   * - t11
     - t10 with leaf clusters up to 100 um
     - 2,508
     - 55,001
     - 336.8
     - 
   * - t12
     - t11 with a buffer ahead of the dividers after routing
     - 2,242
     - 54,736
     - 336.8
     - 21.99
   * - t13
     - t12 with the chains reordered by leaf and cells sized down on routed
       wires (margin 50 ps)
     - 1,976 and 53 added by the sizing
     - 54,578
     - 338.5
     - 22.08
   * - t14
     - t13 with the shift bypass 16 ps ahead of the divider
     - 2,020
     - 54,557
     - 340.6
     - 
   * - t15
     - t13 without the sizing
     - 1,976
     - 54,483
     - 338.4
     - 22.09
   * - t16
     - t15 with leaf clusters up to 200 um
     - 
     - 
     - 
     - 22.10
   * - t17
     - t15 with the port registers in RVT
     - 
     - 
     - 
     - 22.47
   * - t18
     - t15 with placement's repair buffers taken out before repair
     - 2,507
     - 54,554
     - 332.6 after two chain buffers were cut
     - 22.22
   * - t19
     - t15 with the flops of a leaf taken nearest first
     - 2,018
     - 54,522
     - 337.4
     - 22.01
   * - r23
     - t15 rebuilt with 8 threads
     - 1,976
     - 54,483
     - 338.4
     - see below

Before and after
----------------

r14 is release 1.2's metal-only change on r13's layout, so its cells, tree
and placement are r13's; its timing and power are those of its own record.

.. list-table:: r13 and r14 (release 1.2) against r23 (revision B)
   :header-rows: 1
   :widths: 30 23 23 24

   * - figure
     - r13
     - r14
     - r23
   * - cells after synthesis
     - 47,462
     - 47,326 (patched RTL)
     - 47,338 (patched RTL)
   * - cells after placement and repair (``3_4_detail``)
     - 55,005
     - r13's
     - 52,165
   * - cells routed (sign-off's placed_cells, spares in)
     - 60,250
     - 60,250 (spares reconnected, none added)
     - 54,483 (goal 55,000)
   * - hold buffers
     - 3,518
     - 3,518 and 3 spares as hold buffers
     - 1,976 (target 2,000)
   * - cell area
     - 9,994.3 um2
     - 9,994.3 um2
     - 9,384.6 um2
   * - utilisation of the L (``scripts/utilisation.py``); sign-off's
       utilisation_pct
     - 53.6%; 43.1%
     - r13's
     - 52.3%; 42.0%
   * - cell power at TT on the workload: clock, sequential, combinational
     - 4.813 + 11.671 + 5.494 = 21.978 mW
     - 21.979 mW
     - 5.073 + 11.768 + 5.253 = 22.094 mW (goal 21.7)
   * - setup func SS / TT / FF
     - +68.6 / +153.9 / +200.0 ps
     - +68.7 / +153.8 / +199.8 ps
     - +117.6 / +243.3 / +277.8 ps
   * - setup shift SS / TT / FF
     - +3,894 / +4,124 / +4,251 ps
     - +3,826 / +4,081 / +4,221 ps
     - +4,076 / +4,257 / +4,354 ps
   * - hold func SS / TT / FF
     - +23.4 / +14.8 / +6.0 ps
     - +23.4 / +14.8 / +5.8 ps
     - +19.2 / +14.2 / +7.3 ps
   * - hold shift SS / TT / FF
     - +13.5 / +11.8 / +7.9 ps
     - +12.3 / +9.6 / +7.9 ps
     - +14.4 / +11.7 / +6.2 ps
   * - zero-slack clk_f period at SS, func
     - 872.6 ps (scan_in[15] to u_xqe.pool_dqpn[57] SI)
     - not given
     - 823.6 ps (u_pkt.u_icrc.state[30] to u_pkt.pb_data[79])
   * - clock slew at TT
     - 46.9 ps
     - 46.9 ps
     - 46.2 ps
   * - SLVT share
     - 1.3% (807 cells)
     - r13's
     - 2.2% (1,211 cells: 794 of the clock network, 367 port registers
       clocked ahead, 50 spare clock gates)
   * - IR drop VDD / VSS, with 116.5 mW of memories (62 mW from the
       limits, 54.5 mW from the kit's views)
     - 2.15% / 2.30%, worst at x 40.9, y 237.3 um
     - 2.15% / 2.30%
     - 2.13% / 2.06%, worst at x 43.4, y 237.3 um (the north end of the
       west leg, above the payload columns)

By clock, from ``runs/r23/figures_r23.txt`` and ``runs/r23/figures_r13.txt``
(sign-off's timing, worst setup at SS and worst hold at FF in func mode):

.. list-table::
   :header-rows: 1

   * - capture clock
     - r13 setup SS
     - r23 setup SS
     - r13 hold FF
     - r23 hold FF
   * - clk_f
     - +68.7
     - +117.6
     - +6.0
     - +7.3
   * - clk_h
     - +139.3
     - +178.5
     - +8.1
     - +7.9
   * - clk_q
     - +68.6
     - +351.1
     - +8.3
     - +8.4
   * - clk_ring
     - +4,243.3
     - +4,252.0
     - +11.3
     - +10.4
   * - clk_h_fwd, clk_q_fwd
     - +892.7, +1,242.0
     - +766.2, +1,341.9
     - +31.0, +47.2
     - +93.4, +51.6

Shift mode has one clock: setup +3,894.3 ps (r13) and +4,076.1 ps (r23)
at SS, hold +7.9 and +6.2 ps at FF.

The ten worst func ends at SS of r23 are all u_pkt.pb_data bits from the
ICRC state, +117.6 to +123.0 ps (r13: scan_in[15] into a clk_q flop at
+68.6 ps, then u_pkt.cur_psn and the ICRC's data_part from +68.7 ps).
Every func register path at SS keeps more than the +50 ps that a metal
change through the spares needs (plan, Sizing floor), with no sizing step.

.. list-table:: Insertion and skew at SS (ps), ``make measure``
   :header-rows: 1

   * - domain
     - r13 insertion
     - r23 insertion
     - r13 skew
     - r23 skew
   * - clk_f (limit 350)
     - 347.4
     - 338.4
     - 32.2
     - 52.1
   * - clk_h (limit 420)
     - 339.4
     - 354.4
     - 19.1
     - 59.6
   * - clk_q (limit 420)
     - 335.3
     - 354.5
     - 38.9
     - 67.2
   * - clk_ring
     - 92.2
     - 95.3
     - 1.6
     - 3.8
   * - crossing registers (limit 80)
     - 
     - 
     - 51.0
     - 66.9

At FF r23 gives 223.8, 233.5, 219.7 and 59.8 ps of insertion and 36.1,
47.7, 41.2 and 3.1 ps of skew (``runs/r23/measure.txt``). The skews grew
because the ``fc_`` and ``dsc_`` registers are clocked ahead on purpose and
the leaf clusters are wider; every one is within 80 ps.

Cells by stage and cause
------------------------

``make revb-added-cells`` (``runs/r23/added_cells.rst``) accounts for every
cell of r23 and reconciles with sign-off's placed_cells (54,483):

.. list-table::
   :header-rows: 1

   * - cause
     - r13
     - r23
   * - synthesis cells, less those removed
     - 47,462 - 307
     - 47,338 - 424
   * - port buffers
     - 1,141
     - 1,157
   * - spares
     - 600
     - 600
   * - lockup latches, tie cells
     - 3, 14
     - 19, 14
   * - tree buffers, the flow's clock chains
     - 286, 39
     - 333, 31 (one of them the routed divider buffer)
   * - hold buffers
     - 3,518
     - 1,976
   * - buffers of timing-driven placement's repair (3_1_place)
     - 3,874 (2,051 on scan_en)
     - 2,779 (831 on scan_en)
   * - repair_design buffers
     - 17
     - 40
   * - setup repair buffers and rebuilt logic
     - 3,466 and 137 (2,967 on scan_en)
     - 433 and 187 (18 on scan_en)
   * - all
     - 60,250
     - 54,483

Besides hold buffers, r23 adds 5,169 cells net of the removed synthesis
cells (r19 5,126, r22 6,009; the plan's bound is about 5,500). ``make
revb-trace-repair`` replayed r23's repair, timing and global-route stages
and gave their DEFs instance for instance.

Hold buffers against their budgets
----------------------------------

``make revb-hold-budget`` (``runs/r23/hold_buffers.rst``, against
``revb/hold_budget.csv``) passes: every class within its budget and 1,976
in all against 2,000. By class, r13 against r23:

.. list-table::
   :header-rows: 1

   * - class
     - r13
     - r23
     - budget
   * - ports (``fc_``, ``dsc_``, ``ib_``, ``ring_``, other)
     - 1,306 (1,015, 225, 11, 46, 9)
     - 518 (365, 99, 8, 44, 2)
     - 560
   * - crossing clk_h to clk_f
     - 872
     - 426
     - 450
   * - crossing clk_q to clk_f
     - 737
     - 182
     - 200
   * - crossing clk_f to clk_q
     - 89
     - 217
     - 240
   * - within clk_h
     - 0
     - 309
     - 330
   * - within clk_f
     - 105
     - 119
     - 150
   * - scan SI
     - 391
     - 170
     - 200
   * - memory inputs
     - 8
     - 28
     - 30
   * - others
     - 10
     - 7
     - 60
   * - all
     - 3,518
     - 1,976
     - 2,000

By stage, r23 adds 28 at repair (memory inputs, by the setup repair's own
hold step on ideal clocks), 43 at the timing stage (the same step of the
setup repair), 1,708 on routed wires and 197 in the routed shift stage.
The budgets were set from the classes that the trials measured, with an
allowance, and only the total of 2,000 comes from the architecture (plan,
Revision B).

Power
-----

Cell power is 22.094 mW against the goal of 21.7 mW (r13 21.978 mW), so
the goal stands open in ``signoff/pending``. By part and unit
(``runs/r23/figures_r23.txt``, power by unit): the clock network draws
5.124 mW against r13's 4.882 mW, the registers of u_stg and u_pkt 0.19 mW
more switching power on their outputs, and the hold buffers 0.142 mW
against 0.291 mW; the flattened logic draws 5.056 mW against 5.130 mW. The
three attempts and their figures are in the trials table (t13, t11 and
t12, t18), and the port registers in RVT (t17) drew more. What would close
it is not known from these runs: the tree's extra cost is in wire, and the
registers' extra switching came with the reorder of the chains (t12 21.99
mW, t15 22.09 mW).

DRC
---

Three draws passed with no violation: the default one in the whole
sign-off and seeds 5724 and 133431, which ``scripts/drc_seeds.py`` picked
first of the 20 that would judge every window with wiring. They judged
241 of the 600 windows, 236 of the 456 that hold wiring; the other 220
were never drawn, for lack of time (``runs/r23/drc_draws.rst`` lists them).

Sign-off and views
------------------

``signoff run signoff/fcib_tx_revb.toml --record -j 6`` on the working tree
of 7dd6432 ended in SIGNOFF OPEN: 28 checks passed, frozen, antenna, levels,
faults and record were not applicable, and goals was open only on
cell_power_mw (22.094 against 21.7 mW), listed in ``signoff/pending``. Its
mutants check passed with the two survivors of the base. The release run
was not made, since its bars allow no open item. ``make revb-views`` wrote
the hand-off views, ``make revb-views-update VIEWS_RUN=r23`` committed them
to ``views/revb``, sign-off's rebuilt check passed on all nine, and ``make
revb-views-check`` passed (the LEF's 1,163 pins and size equal release
1.1's). ``make revb-checks`` passed: equivalence of the routed netlist,
scan shift and the four-state reset run.

The first whole run of this level was lost to the machine's memory, with
three other sign-off runs, a clean-clone ``make signoff`` and three DRC draws
beside it. It had failed crossings on the old chain-end entry: chain 15 of
the fanned chains ends on the second stage of the ring's acknowledge
synchroniser, which the configuration now lists.

Not run or weak
---------------

* The release run (open goal) and 17 of the 20 picked DRC draws.
* Hold correlation and the random-start reset runs on revision B.
* The 18 setup repair buffers on scan_en nets were traced to the setup
  repair, whose scan_en paths had about 4 ns of slack; which path of the
  repair chose them was not read.
* Power by unit puts the flattened logic, whose names carry no unit, in a
  row of its own.
