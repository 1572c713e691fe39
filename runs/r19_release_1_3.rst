r19: the 1,168.75 MHz speed grade, release 1.3
==============================================

Run r19 is level ``fcib_tx_fast``: release 1.2's function (release 1.1's
RTL with the eco/ patches) synthesised and laid out anew at clk_f
855.615 ps in release 1.1's outline, with release 1.2's floorplan and
spare islands (plan, Speed grade). It was built with 8 threads by the flow
of commit 9f02369, and a clean clone of 95e1646 built the same routed DEF
byte for byte (md5 cf5514ab34e1434f99eb88ce6e28e6e6). The whole sign-off
with ``--record``, in ``make signoff`` of that clone, gave SIGNOFF OPEN
with 25 checks passed (``runs/r19/signoff.txt``, ``runs/r19/make_signoff.txt``):
every check of the layout passes, bench and gatesim are open on the locked
reset_timing case, and coverage and mutants, which need every run to pass,
on the same case (DR-23, ``runs/r16_grade_bench.rst``, ``signoff/pending``).
``--release``, which allows no open item, gave SIGNOFF FAIL on those four
checks, with 26 passed and record 19 of 19 (``runs/r19/release.txt``). The tables' figures come from that run
(``build/signoff/fast-r19``) and ``make fast-measure``, by
``scripts/run_figures.py`` (``runs/r19/figures_r19.txt``, and
``runs/r19/figures_r13.txt`` for r13 from its whole run) and
``runs/r19/measure.txt``.

Trials
------

r17 was the grade's first layout, with release 1.2's flow and the grade's
constraints and settings. It met setup (+53.5 ps, func SS) and hold in
sign-off, with 66 clk_f cycles a frame and 24.59 mW of cell power, but the
clk_f tree's last register at SS arrived at 367.1 ps, over the 350 ps
target, with the mean at 344.2 ps. The latest registers were whole gated
groups of u_stg and u_pkt, one tree level deeper than their neighbours
(a leaf buffer behind another), not gates with a wide load.

r18 gave the tree builder no skew on purpose (``-useful_skew 0 -may_skew
0``): the tree came out cell for cell the same, so the skew was not spent
on purpose, and the setting was dropped.

At placement the tree stage aims each tree's mean arrival at the latest
one's, clk_q's at 331.9 ps, and did so with 4 delay buffers ahead of the
clk_f root. After routing, clk_f's mean came 24 ps after clk_q's (344.2
against 319.9 ps), where release 1.2's r13 shows the same lean. r19 aims
clk_f 15 ps ahead (``clock_tree_lead`` in ``fast/settings.tcl``), which
takes one buffer off its root: the last clk_f register is at 345.5 ps and
the crossing registers spread 43.4 ps at SS, against 63.6 ps in r17.

Closure
-------

No path needed SLVT logic or a change of logic. Setup repair met the
grade's period with LVT logic at every stage, so the failing-paths pass
never ran, and the flow's routed timing read +86.9 ps. The memory paths
(clock to output 218 ps plus the 10% derate) and u_pkt's PSN add and ICRC
tree met with release 1.2's cells and floorplan: the worst u_pkt end is
+103.1 ps at SS. The worst ends are now the scan_in paths at 428 ps, as
DR-21 foresaw (+55.0 ps, where the 470 ps rule would leave -17 ps).

The scan_en change is what frees the cells. The flow gives scan_en the
shift budget, so the timing stage adds no setup buffer (r13: 1,581 in the
routed DEF) and placement repair adds 1,623 buffers against r13's 3,091;
the routed design holds 4,445 cells fewer than r13 at 855.6 ps.

.. list-table:: Ten worst setup ends, func SS
   :header-rows: 1

   * - slack (ps)
     - end (unit)
     - start
   * - +55.0
     - u_xqe.queue_head[175]/SI (u_xqe, clk_q)
     - scan_in[15]
   * - +61.3
     - u_xqe.qps_word[38]/SI (u_xqe)
     - scan_in[14]
   * - +78.1
     - u_ing.ing_data[233]/SI (u_ing, clk_h)
     - scan_in[12]
   * - +88.5
     - u_xqe.u_dsc_out.skid_word[77]/SI (u_xqe)
     - scan_in[13]
   * - +103.1
     - u_pkt.u_icrc.data_part[22]/D (u_pkt)
     - u_pkt.beat1_data[242]
   * - +104.9
     - u_stg.u_pages.free_count[5]/D (u_stg)
     - u_stg.beat_index[0]
   * - +108.1, +108.4, +109.5, +109.6
     - u_pkt.u_icrc.data_part[17], [9], [0], [28]/D (u_pkt)
     - u_pkt.beat1_data

.. list-table:: Port paths by interface, func mode: worst setup at SS and hold at FF (ps)
   :header-rows: 1

   * - interface
     - inputs, r13
     - inputs, r19
     - outputs, r13
     - outputs, r19
   * - ``fc_``
     - +695.7, +73.1
     - +472.4, +83.2
     - +892.7, +31.0
     - +685.8, +45.1
   * - ``ib_``
     - +313.1, +38.5
     - +280.7, +17.1
     - +370.5, +43.1
     - +297.4, +41.1
   * - ``dsc_``
     - +1,015.0, +18.8
     - +695.9, +25.8
     - +1,242.0, +47.2
     - +979.1, +47.6
   * - ``ring_``
     - +4,243.3, +35.7
     - +4,272.8, +24.1
     - +4,561.0, +43.5
     - +4,552.9, +43.0
   * - ``scan_``
     - +68.6, +25.4
     - +55.0, +14.6
     - +179.9, +45.4
     - +145.0, +52.9

The port budgets are the kept outside delays of DR-22, and every interface
keeps at least 280 ps of setup at SS.

Before and after
----------------

.. list-table:: r13 (release 1.2 base, 941.176 ps) and r19 (grade, 855.615 ps)
   :header-rows: 1

   * - figure
     - r13
     - r19
   * - worst setup, func SS, by capture clock: clk_f / clk_h / clk_q
     - +68.7 / +139.3 / +68.6 ps
     - +103.1 / +78.1 / +55.0 ps
   * - worst setup, shift SS
     - +3,894.3 ps
     - +4,122.0 ps
   * - setup, func SS / TT / FF
     - +68.6 / +153.9 / +200.0 ps
     - +55.0 / +126.0 / +163.7 ps
   * - hold, func SS / TT / FF
     - +23.4 / +14.8 / +6.0 ps
     - +22.7 / +14.9 / +4.1 ps
   * - hold, shift SS / TT / FF
     - +13.5 / +11.8 / +7.9 ps
     - +20.7 / +14.8 / +8.2 ps
   * - clk_f period at which the worst SS path has zero slack
     - 872.6 ps (scan_in[15], budget 470 ps)
     - 800.6 ps (scan_in[15], budget 428 ps); 752.5 ps on the worst
       register path
   * - cells: synthesis, routed (sign-off's count)
     - 47,462, 60,250
     - 47,327, 55,805
   * - cell area, utilisation of the L
     - 9,994 um2, 53.6%
     - 9,547 um2, 52.6%
   * - SLVT cells: clock network, logic, flops, spares
     - 755, 0, 2, 50 (1.3% of all)
     - 830, 0, 2, 50 (1.6% of all)
   * - hold buffers, routed
     - 3,518
     - 3,352
   * - setup buffers of the timing stage (scan_en's paths)
     - 1,581
     - 0
   * - insertion at SS: clk_f / clk_h / clk_q
     - 347.4 / 339.4 / 335.3 ps
     - 345.5 / 340.4 / 340.9 ps (targets 350, 420, 420)
   * - skew at SS: clk_f / clk_h / clk_q; crossing registers
     - 32.2 / 19.1 / 38.9 ps; 51.0 ps
     - 52.6 / 38.7 / 45.2 ps; 43.4 ps (limit 80)
   * - clock slew at TT
     - 46.9 ps
     - 49.1 ps (limit 60)
   * - cell power on the workload at TT: clock + sequential + combinational
     - 21.98 mW (4.81 + 11.67 + 5.49), goal 24.4
     - 24.58 mW (5.67 + 12.97 + 5.94), goal 26.84
   * - memories, whole block
     - 116.5, 138.5 mW
     - 127.8, 152.4 mW (the limits' 68.2 mW, r13's 62 mW times 1.1, and
       59.6 mW from the kit's views)
   * - static IR drop VDD / VSS
     - 2.15% / 2.30%
     - 2.04% / 2.38%
   * - throughput, credit to beat
     - 66, 3 clk_f cycles
     - 66, 3 clk_f cycles
   * - spares
     - 600, 1.0% of routed cells, farthest cell 22.7 um
     - 600, 1.1%, the same islands

The skew within clk_f grew with the grade's placement, which spreads the
gated groups further at the shorter period, and stays under the 80 ps
limit.

Function and views
------------------

Sign-off's design, equiv and rtl pass on the grade's netlist, and the own
checks on the routed netlist pass: ``make equivalence-final`` (EQUIVALENT),
the scan shift simulation of all 16 chains with the three QUIET flops on
them, and the four-state reset run (``make fast-checks``). ``make
port-compare`` gives equal outputs on release 1.2's patched RTL and the
grade's at 855.615 ps with QUIET at 0 and at 1 (run r16). The views are in
``views/fast``, and ``make fast-views-check`` passed: the LEF has release
1.1's 1,163 pins, outline and notch, and the models agree with the block's
timing within 2 ps or by an explained difference.

QUIET's metal-only limits of release 1.2 are closed here: the flops are
scanned, their clock gate is sized by load, and they sit in the tree's
balance.

Not run or open
---------------

The locked reset_timing case misses one descriptor at the grade's period
(DR-23), so bench and gatesim are open on it, and coverage and mutants
could not run in the grade's sign-off; the same RTL passes them at release
1.2's period (``fcib_tx_eco1``, run r15). The DRC deck ran on the default
draw and three picked seeds (``runs/r19/drc_draws.rst``). The memory views
are typical only. The hold correlation of the flow against sign-off was not
measured on the grade.
