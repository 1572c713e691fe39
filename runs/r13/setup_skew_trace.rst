Setup repair and clk_f skew after r12's divider buffer move
============================================================

Commit 988e740 (r12) moved the BUFx8 that clocks the clk_h and clk_q
dividers from beside the dividers to beside the clk_f pin. After it, the
timing stage (4_2_timing) inserted 1,809 setup buffers where the layout of
8f8350a inserted 96, and clk_f skew at SS read 48 ps against 30 ps in r11.
Before the base of release 1.2 was laid out, the layouts of cf3a0fa (the
r11 flow), 8f8350a and 988e740 were rebuilt from the same synthesis and the
same 3_4_detail layout at 4 threads, to 6_final and ``make measure-clocks``.
The 988e740 build gave r12's recorded figures exactly (59,361 routed cells,
skew 48.3, 17.6 and 30.5 ps at SS).

Repair buffers
--------------

Every setup miss at the start of the timing stage, in both layouts, is a
path from the scan_en port to an SE pin. The flow's constraints give the
scan ports 470 ps after the mean clk_f arrival outside shift (test.sdc), and
the SE pins of clk_q and clk_h flops carry those clocks' 110 and 55 ps setup
uncertainty. In 988e740, 1,766 of the 1,774 repair buffers left drive
scan_en towards SE pins, and in 8f8350a 5 of 95 do. Sign-off's func mode
holds scan_en at 0, so none of these paths is timed there.

The move cost these paths 2.2 ps at the tree stage (worst -11.3 to
-13.5 ps). The pin-side buffer brings the dividers' clock 8.2 ps earlier,
but its slew rises from 14 to 52 ps over the 60 um wire, which adds 5 ps to
their clock to output, so the clk_q registers are clocked 3.2 ps earlier.
Moving 98 more ends below zero does not set the count, though. The repair
first sizes all cells together, which throws about 3,100 ends to -35 ps,
and then keeps or takes back a rebuffering of scan_en. The same 4_1_cts
databases, with scan_en's budget moved slightly, gave:

.. list-table:: setup buffers of the timing stage (scratch runs, 4 threads)
   :header-rows: 1

   * - scan_en -max
     - 8f8350a: start WNS, failing ends, buffers
     - 988e740: start WNS, failing ends, buffers
   * - 465 ps
     - -6.3 ps, 13, 2
     - -8.5 ps, 18, 1
   * - 468 / 469 ps
     - at 469 ps: -10.3 ps, 76, 4,957
     - at 468 ps: -11.5 ps, 97, 4
   * - 470 ps (committed)
     - -11.3 ps, 103, 96
     - -13.5 ps, 201, 1,809
   * - 471 / 472 ps
     - at 471 ps: -12.3 ps, 137, 2,119
     - at 472 ps: -15.5 ps, 376, 2,120
   * - 450 ps
     - +8.7 ps, 0, 1,441
     - +6.5 ps, 0, 0

So the 96 buffers were a favourable draw, and the count follows no single
cause. The base of release 1.2 (r13) inserted 1,585 at this stage, by the
same mechanism.

clk_f skew
----------

The skew came with 8f8350a, not with the move: the r11 flow gives 30.3 ps
at SS, 8f8350a 47.5 ps and 988e740 48.3 ps. 8f8350a sizes clock gates up
after the tree for their load slew, and a larger gate brings its flops in
earlier. The 20 flops behind u_stg.u_reader.u_cg_request (ICGx4 to ICGx8DC)
are clocked at a mean of 289.4 ps against 309.1 ps before. Without them the
clk_f spread is 31.5 ps. The limit is 80 ps.

Setup at SS did not fall with either commit. Sign-off read +46.0 ps on
r11, +46.2 ps on 8f8350a and +45.5 ps on r12, on a clk_f path inside u_pkt
in all three. The fall from r10's +80.4 ps came with r11 (clock gating).

Trials on the base of release 1.2
---------------------------------

Two changes were tried on the r13 base, each as a whole layout at 8
threads. Flow figures are the final stage's on the flow's constraints, in
which scan_en is timed and sets the clk_q figure.

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS clk_f / clk_h / clk_q (flow)
     - routed cells
     - clk_f insertion and skew, SS
   * - r13 as committed
     - 57.5 / 59.4 / 16.2 ps
     - 60,272
     - 347.4 and 32.2 ps
   * - gate delay chain ahead of each upsized gate, and setup repair of a
       few cells at a time in the timing stage
     - 53.2 / 55.3 / 21.7 ps
     - 59,649
     - 353.3 and 37.0 ps
   * - setup repair of a few cells at a time alone
     - 22.4 / 25.3 / 1.3 ps
     - 58,776
     - not measured

The chain brought skew down but took clk_f insertion past its 350 ps
target, because one BUFx4 is a step of about 20 ps and overshot two gates
by 8 to 10 ps. Repair of a few cells at a time in the timing stage only
moved the buffering to the global-route stage (1,511 buffers there) and
left less setup in hand. Neither was kept: r13 uses release 1.1's flow,
whose figures the causes above explain.
