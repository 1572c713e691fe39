r22: the derivative with wide payload memories, release 1.4
===========================================================

Run r22 is level ``fcib_tx_wide``: release 1.2's function (release 1.1's
RTL with the eco/ patches) with ``wide/memory.patch``, which holds each
payload bank in one fakeram7_256x256, synthesised and laid out as a whole
at release 1.2's clocks in release 1.1's outline (plan, Derivative with
wide payload memories). It was built with 8 threads by the flow of commit
f87b224, and ``make signoff`` in a clean clone of that commit built the
same routed DEF byte for byte. Its whole sign-off with ``--record``, in that
``make signoff``, gave SIGNOFF PASS with 29 checks (``runs/r22/signoff.txt``),
and every own check of the level passed (floorplan, measure, views,
equivalence of the routed netlist, scan shift and the four-state reset run).
The tables' figures come from that run's sign-off folder and the layout, by
``scripts/run_figures.py`` and ``scripts/wide_figures.py``
(``runs/r22/figures_r22.txt``, ``runs/r22/figures_wide_r22.txt``, and the
same for r13 from its whole run), ``make wide-measure``
(``runs/r22/measure.txt``) and ``make wide-hold-report``
(``runs/r22/hold_buffers.rst``, ``runs/r22/hold_buffers_r13.rst``).

Floorplan trials
----------------

The pairs stand as the plan gives them, banks 0 and 1 on the north edge of
the west leg and banks 2 and 3 on its south edge, each pair's pin edges
facing a band of 26 um (north) and 19 um (south). Every trial below was
judged at global route from the congestion report binned in 10 um squares
and from the placement picture, each in a build folder of its own that was
removed once its figures were read. Overflow is the final global-route
total, and slack the flow's worst setup after the stage's repair.

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 12

   * - trial
     - change, and what the congestion map showed
     - overflow
     - setup (ps)
   * - first
     - bands free, density 0.62: the placer pulled the band's registers
       into the middle of the leg and left both bands nearly empty
     - 552
     - +43
   * - t1
     - the band's registers held in the band by a placement region, 6 um
       soft blockages at the mouths: the overflow sat at the south mouth,
       where the inverters that turn each register's QN into a memory input
       stood outside the region, so every write wire ran out to the mouth
       and back
     - 606
     - +41
   * - t2
     - t1 with the south pair at 16 um from the west edge and a 25 um band:
       the overflow moved to the wider mouth
     - 769
     - +94
   * - t3
     - t1 with the inverters that drive the memory inputs in the region
     - 176
     - +57
   * - t4
     - t3 without the mouth blockages
     - 244
     - +52
   * - t5, t6, t7
     - t3 at densities 0.55, 0.50 and 0.45: the rest of the overflow lay in
       the column of logic between the two mouths, which 0.50 spread best
     - 168, 43, 74
     - +79, +68, +79
   * - r20
     - t6 routed and signed off whole (``runs/r20/signoff.txt``): clean
       route, setup +118.3 ps and hold +2.6 ps in sign-off, but one clock
       gate gave 60.6 ps of clock slew at TT, because the low density
       spread its 32 registers
     - 55
     - +68
   * - t8
     - r20 with fc_clk aimed 150 ps after its registers and the clk_f tree
       15 ps ahead: more hold buffers (3,561), since the binding check of
       the ``fc_`` inputs is in shift mode, against the clk_f mean
     - not read
     - not read
   * - t9, r21
     - r20 with the ``fc_`` input registers clocked ahead (30 ps at SS):
       3,109 hold buffers, ports class 869; the clk_f tree's last register
       at 357.5 ps, over the 350 ps target
     - 203
     - +54
   * - t10, r22
     - t9 at release 1.2's density 0.62, with the clk_f tree aimed 15 ps
       ahead: clean route, worst gate slew at TT under 57 ps in an own
       timing run at TT, clk_f insertion 332.7 ps
     - 109
     - see below
   * - t11
     - t10 at density 0.55: 60.1 ps of clock slew at TT on
       u_xqe.u_dsc_in.hold_word, in an own timing run
     - 172
     -
   * - t12
     - t10 with 45 ps of insertion on the ``fc_`` input registers: 4,257
       hold buffers, as the paths out of those registers took more than
       their inputs gave back
     -
     -

The three trials that routed all closed with no router marker, t9 and t10
from an overflow of 203 and 109, so the overflow left at global route is
spread thinly enough for the detailed router. r22 is t10 rebuilt in the
project's build folder, byte for byte the same DEF.

Memory paths, scan_in paths and crossings
-----------------------------------------

The memory paths were read first. On the write side the worst setup is
+419.1 ps (north pair, wd_in) and the worst hold +15.5 ps (addr_in of bank
0); on the read side, the capture registers take rd_out with +685.6 ps
(north) and +705.6 ps (south) of setup and over 100 ps of hold. The south
pair's read-data pins lie farthest from its band's mouth, but the capture
registers stand in the band beside the pins, and the long wire is the one
from the capture register to the reader, which has a whole cycle: the worst
path out of a south capture register is not among the ten worst ends. The
north memories' clock pins are at the top of their edges, far from the
band's mouth, so they are clocked later against their write registers than
the south ones, and the memory inputs take 399 hold buffers (8 in r13).

The worst ends are scan_in paths into the clk_q tree at 470 ps, +105.2 ps
(scan_in[14] into u_xqe.row3[41]/SI), then u_pkt's ICRC at +128.9 ps. The
scan_in ports keep their first flops near the pins, with the south pair
clear of the south pin row (DR-25), and scan_in hold is +16.3 ps at FF.
The crossing registers spread 47.3 ps at SS (r13: 51.0 ps), and every path
among clk_f, clk_h and clk_q has its written reason
(``wide/crossing_paths.csv``), with the chain that passes from the clk_f
tree to the clk_h tree through scan_lockup_0 into u_ing.pin_data.

Hold buffers
------------

``make hold-report`` classes every hold buffer by the endpoint that it
serves and the stage that added it. In r13 and in the derivative's first
layout r20, the largest class is the ports, and within it the 512
``fc_data`` inputs into u_ing.pin_data (1,000 of 3,518 in r13, 899 of 3,410
in r20). Their func-mode check holds with the input buffer alone, since
fc_clk leaves 80 ps after the registers' mean clock. The binding check is
shift mode, where sign-off times every input against the mean clk_f arrival
and the scan flop's unconditional hold arc on D stays active: on r20 the
path had +62.1 ps in func and +12.7 ps in shift at FF. The ``fc_``
registers stand along the whole west edge at the far end of the clk_h
tree, up to 31 ps after its mean at SS, and so up to 70 ps after the clk_f
reference. Moving fc_clk later (t8) therefore changed nothing, and moving
whole trees only trades this class against the clk_h to clk_f crossings.

The fix is at the registers: they take a master of their own, whose clock
pin the tree stage gives 30 ps of insertion at SS, so that the tree clocks
them ahead of the rest of clk_h. In t9 the ports class fell from 1,130 to
869 and all hold buffers from 3,410 to 3,109. 45 ps (t12) went too far:
the paths out of those registers then took 4,257 buffers in all. r22 also
aims the clk_f tree 15 ps ahead for its insertion target, which moves the
shift-mode reference of the ``fc_`` inputs 15 ps earlier, and the ports
class came back to 1,185 of 3,426. The class's cause is treated, but its
count in the released layout is not lower than in r13.

Before and after
----------------

.. list-table:: r13 (release 1.2's base) against r22 (the derivative)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - r13
     - r22
   * - macros
     - 22, 14,653.9 um2 (payload 16, 11,235.8 um2)
     - 10, 14,590.1 um2 (payload 4, 11,172.0 um2)
   * - payload register bands
     - four 10 by 84.96 um channels, 6.5, 3.6, 14.0 and 11.2% cell density
     - north 22 by 84 um, 23.8%; south 15 by 84 um, 35.9% (clear of the
       halos; 1,052 flops each)
   * - global-route overflow; near the payload pins (10 um)
     - 29; 2
     - 109; 25 (24 at the north pair), closed by the router with no marker
   * - setup SS, by capture clock (func)
     - clk_f +68.7, clk_h +139.3, clk_q +68.6 ps
     - clk_f +128.9, clk_h +161.4, clk_q +105.2 ps
   * - hold FF, by capture clock (func)
     - clk_f +6.0, clk_h +8.1, clk_q +8.3 ps
     - clk_f +7.2, clk_h +8.3, clk_q +8.5 ps
   * - hold SS (func); shift SS, FF
     - +23.4; +13.5, +7.9 ps
     - +17.9; +17.9, +8.3 ps
   * - payload memory paths, write setup / hold
     - +537.9 to +589.6 / +19.8 to +23.9 ps (by bank)
     - north +419.1 / +15.5, south +542.2 / +23.6 ps
   * - payload memory paths, read setup / hold
     - +635.8 to +693.1 / +119.5 to +135.3 ps
     - north +685.6 / +134.5, south +705.6 / +108.4 ps
   * - ten worst SS ends
     - u_xqe scan_in (+68.6), u_pkt PSN and ICRC (+68.7 to +92.1 ps)
     - u_xqe scan_in (+105.2, +122.9, +132.6), u_pkt ICRC (+128.9,
       +137.0), u_stg page links (+136.0 to +137.5 ps)
   * - cells; cell area
     - 60,250 routed (47,462 after synthesis); 9,994.3 um2
     - 56,981 routed (47,546 after synthesis); 9,519.5 um2
   * - hold buffers by class
     - 3,518: ports 1,306, clk_h to clk_f 872, clk_q to clk_f 737, scan SI
       391, within clk_f 105, clk_f to clk_q 89, memory inputs 8
     - 3,426: ports 1,185, scan SI 433, clk_h to clk_f 427, clk_q to clk_f
       402, memory inputs 399, clk_f to clk_q 207, within clk_h 183,
       within clk_f 161
   * - insertion at SS, clk_f / clk_h / clk_q
     - 347.4 / 339.4 / 335.3 ps
     - 332.7 / 335.4 / 326.3 ps
   * - skew at SS, clk_f / clk_h / clk_q; crossing registers
     - 32.2 / 19.1 / 38.9 ps; 51.0 ps
     - 60.6 / 51.5 / 36.2 ps; 47.3 ps
   * - clock slew at TT
     - 46.9 ps
     - 53.4 ps
   * - cell power on the workload at TT (clock + sequential +
       combinational)
     - 21.98 mW (4.81 + 11.67 + 5.49)
     - 22.10 mW (4.88 + 11.35 + 5.87)
   * - memory power in the limits; from the kit's views; sign-off's macro
       power, which the IR drop uses
     - 62; 54.5; 116.5 mW
     - 54; 17.9; 71.9 mW
   * - static IR drop, worst point
     - VDD 2.15%, VSS 2.30%
     - VDD 1.41% (9.84 mV, at bank 3's supply pin, 90.9, 44.1 um),
       VSS 1.41% (9.90 mV, at 19.3, 237.1 um, the northwest corner)
   * - SLVT share; utilisation of the L
     - 1.34%; 53.6%
     - 2.0% (the ``fc_`` registers and the clock path); 52.4%
   * - layout picture
     - ``doc/layout.png`` of release 1.2 (commit 301b347)
     - ``doc/layout.png``
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

The skew inside clk_f and clk_h grew with the early ``fc_`` registers and
the denser payload bands, within the 80 ps target.

The IR drop fell because the memories drew 71.9 mW in sign-off's IR
analysis against 116.5 mW in r13. Sign-off adds the limits' power of a
memory to its kit view's, and the limits' part fell by only 8 mW, with the
context memories at 1.0 mW in place of 3.0 mW. The rest comes from the
views. The kit's Liberty gives fakeram_256x64 and fakeram7_256x256 the same
clock energy and leakage, so each wide memory draws 3.0 mW in its view as
one of r13's payload columns did, and the four draw 12.1 mW where the 16
columns drew 48.8 mW (sign-off's ``power/instances.tsv`` of each run):

.. list-table:: Memory power in sign-off's IR analysis, per instance
   :header-rows: 1

   * - memories
     - r13
     - r22
   * - payload
     - 16 fakeram_256x64, 3.0 + 3.02 to 3.08 mW
     - 4 fakeram7_256x256, 12.0 + 3.02 to 3.04 mW
   * - context
     - 4 fakeram_256x64, 3.0 + 0.84 mW
     - 4 fakeram_256x64, 1.0 + 0.84 mW
   * - message slots, per-QP words
     - fakeram7_256x34 1.0 + 0.84 mW, fakeregfile_64x64 1.0 + 1.55 mW
     - the same

The drop fell by 38% and the block's power by 32%. The grid is r13's, with
the macro grid's M5 straps extended over the wide memories (DR-26), and the
remaining difference was not traced.

Floorplan checks
----------------

The floorplan check on r22 finds no pin inside the footprint or 2 um halo
of a wide memory and every payload memory upright (N or FN); on copies of
the placed DEF with bank 3 moved 3 um east and with bank 1 flipped in y,
it fails (``runs/r22/floorplan_bad.txt``). It also notes, without failing,
that dsc_out_data[124:127] lie in the halo of u_xqe.g_ctx[3], an engine
macro that stands where release 1.2 has it; release 1.2's own south column
has clk_f in its halo.

DRC
---

The default draw of the whole sign-off and four seeds picked with
``scripts/drc_seeds.py --targets`` for the 63 windows over the wide
memories' pin edges and the register bands all passed with no violation,
and judged all 63 of them, 287 of the 600 windows in all
(``runs/r22/drc_draws.rst``).

Not run or left open
--------------------

* About 178 windows with wiring, none of them over a pin edge or a band,
  were never drawn.

* The count of hold buffers is not below r13's, as above.
* The memory views are typical only, so the memory paths, power and IR
  drop are estimates.
* The global-route overflow of 109 was closed by the detailed router; it
  was not brought to 0 at global route.
* The hold correlation between the flow and sign-off was not run on r22.
