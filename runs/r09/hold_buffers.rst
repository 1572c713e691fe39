Hold buffers of r09 by endpoint class and stage
===============================================

The routed database of r09 (``5_2_route``, commit 9273878) holds 11,973
hold buffers in 8,276 chains, 946 um2 and 14.8% of its 80,868 cells. The run
record counted 6,882 at the tree stage and 2,561 after routing, which are
the counts of the two hold repairs that take the flow's margin. Three other
steps add buffers of their own: the setup repair before the trees (162 at
the memory inputs), the setup repair of the tree stage (170), and the repair
at global routing, which holds hold to 5 ps whatever the flow's margin is
(2,180).

The table was made by

.. code-block:: text

   make hold-report BUILD=<r09 build folder> HOLD_DIR=build/r09/hold \
     HOLD_STAGE=5_2_route HOLD_EARLIER='3_3_repair 4_1_cts 4_2_timing 5_1_grt'

which runs ``flow/hold_report.tcl`` on ``5_2_route.odb`` with both corners,
``constraints/fcib_tx.sdc`` and wires extracted with the kit's rules, then
``scripts/hold_buffers.py``. A hold buffer is an instance named ``hold<n>``
(the repair's own buffers) or ``ring_hold<n>`` (the hand-tuned chains of the
tree stage); tree buffers, the tree stage's delay chains and the setup
repair's buffers have other names. The stage of a buffer is the first stage
database whose DEF holds its name. Buffers joined net to net form a chain.
Each chain is followed forward, through any logic, to the register, memory
or port pins that it reaches, and back to its starts. A chain is classed by
the worst path through it as the flow times it: where it feeds logic, the
worst path through its last buffer; where it feeds endpoints, the endpoint
of least flow slack whose worst path starts in the chain's fan-in. The
hand chains go by the ring crossing in their fan-in, which the flow does not
time. Each register's clock is traced back through the tree to the clk_f pin
or to the output of the clk_h, clk_q or clk_ring mux. An endpoint on a scan
flop's SI pin or a lockup latch is a scan input, and one whose start is
scan_en is a scan-enable input, whatever the clocks.

.. list-table::
   :header-rows: 1

   * - class
     - repair before the trees
     - tree stage
     - global routing
     - routing
     - hand chains
     - buffers
     - share
     - area (um2)
     - chains
   * - within clk_f
     - 0
     - 14
     - 227
     - 4
     - 0
     - 245
     - 2.0%
     - 22.2
     - 203
   * - within clk_h
     - 0
     - 0
     - 0
     - 2
     - 0
     - 2
     - 0.0%
     - 0.1
     - 2
   * - within clk_ring
     - 0
     - 1
     - 1
     - 0
     - 0
     - 2
     - 0.0%
     - 0.1
     - 2
   * - crossing clk_f to clk_h
     - 0
     - 3
     - 0
     - 1
     - 0
     - 4
     - 0.0%
     - 0.3
     - 3
   * - crossing clk_f to clk_q
     - 0
     - 0
     - 0
     - 32
     - 0
     - 32
     - 0.3%
     - 2.3
     - 32
   * - crossing clk_h to clk_f
     - 0
     - 327
     - 641
     - 42
     - 0
     - 1,010
     - 8.4%
     - 83.7
     - 519
   * - crossing clk_h to clk_q
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - crossing clk_q to clk_f
     - 0
     - 333
     - 522
     - 0
     - 0
     - 855
     - 7.1%
     - 71.6
     - 295
   * - crossing clk_q to clk_h
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - memory inputs
     - 162
     - 1
     - 0
     - 0
     - 0
     - 163
     - 1.4%
     - 12.4
     - 82
   * - scan inputs (SI)
     - 0
     - 4,016
     - 188
     - 2,178
     - 0
     - 6,382
     - 53.3%
     - 473.3
     - 6,291
   * - ports (inputs to registers)
     - 0
     - 2,357
     - 600
     - 301
     - 3
     - 3,261
     - 27.2%
     - 278.9
     - 840
   * - ring
     - 0
     - 0
     - 0
     - 0
     - 15
     - 15
     - 0.1%
     - 1.1
     - 5
   * - all
     - 162
     - 7,052
     - 2,180
     - 2,561
     - 18
     - 11,973
     - 100%
     - 946.2
     - 8,276

No chain ends on scan_en, and no chain of r09 ends on an output port. The
three hand-chain buffers under ports sit ahead of the clk_ring reset
synchroniser, whose path from rst_ring_n is timed in shift mode only.

Scan inputs take more than half of the buffers. 6,291 of the 15,409 SI pins
have a chain, nearly all between neighbours of one clock tree (Q to SI of
the next flop, or through a lockup latch), so their hold depends on the
tree's local skew alone, and the margin is added to every one of them. Of
the port buffers, 2,406 are on ``fc_`` inputs, whose worst path in the flow
is the shift-mode budget (a minimum delay of 0 from the registers' mean clk_f
arrival) into clk_h registers, and 751 are on ``dsc_`` inputs, whose minimum
delay of 0 counts from dsc_clk, which the tree stage brings to the mean
arrival of its registers. The capturing registers sit at about that arrival,
so each such input needs its hold time, uncertainty and margin in delay
cells. The rest are on ``ring_in_``, the resets and ``ib_crd_inc``.

Register-to-register paths within a domain take 249 buffers, and the
crossings into clk_f from clk_h and clk_q take 1,865.

The same script on r07 and r08 (``make hold-report`` with their build
folders) gives:

.. list-table::
   :header-rows: 1

   * - class
     - r07, 5 ps
     - r08, 15 ps
     - r09, 15 ps
   * - within a domain
     - 237
     - 244
     - 249
   * - crossings among clk_f, clk_h and clk_q
     - 1,961
     - 2,106
     - 1,903
   * - memory inputs
     - 162
     - 164
     - 163
   * - scan inputs (SI and scan_en)
     - 1,400
     - 6,419
     - 6,382
   * - ports
     - 3,109
     - 3,168
     - 3,261
   * - ring
     - 9
     - 9
     - 15
   * - all
     - 6,878
     - 12,110
     - 11,973
   * - of which at the tree stage, global routing, routing
     - 3,514 / 2,109 / 1,081
     - 7,070 / 2,331 / 2,535
     - 7,052 / 2,180 / 2,561

Raising the flow's margin from 5 to 15 ps added 5,232 buffers, and 5,019 of
them went to scan inputs. The other classes hardly moved. r07's database
holds 2,109 buffers from global routing, where its log counts 2,167, so that
stage took back some of its own. r08 and r09 agree with their logs.

The classification was seen to fail on bad inputs, each with exit 1 and
the reason:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - a netlist line cut short
     - ``FAIL ... :5000 not understood``
   * - the clk_q mux renamed, so that its tree has no known root
     - ``FAIL  334 of 8276 chains not classified``, naming the cell
   * - one SI pin renamed TI
     - ``FAIL  chain hold21032: endpoint pin ... /TI on SDFHx1_ASAP7_75t_L``
   * - slacks without the worst-corner rows, a slack that is no number, a
       missing netlist
     - ``FAIL`` with the file and line

The classes follow the worst path as the flow times the routed database. A
buffer that the tree stage added for a path that later stages changed is
classed by today's worst path through its chain, and 595 buffers that feed
logic rather than an endpoint are classed by one path each. The counts for
r07 and r08 use today's constraints and scripts, which were the same for
those runs.
