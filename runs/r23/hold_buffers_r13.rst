.. list-table::
   :header-rows: 1

   * - class
     - 3_3_repair
     - 4_2_timing
     - 4_3_shift
     - 5_1_grt
     - 5_2_route
     - 5_3_shift
     - buffers
     - share
     - area (um2)
     - chains
   * - within clk_f
     - 0
     - 55
     - 2
     - 22
     - 26
     - 0
     - 105
     - 3.0%
     - 6.6
     - 82
   * - within clk_ring
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1
     - 2
     - 0.1%
     - 0.1
     - 2
   * - crossing clk_f to clk_h
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - crossing clk_f to clk_q
     - 0
     - 1
     - 50
     - 0
     - 0
     - 38
     - 89
     - 2.5%
     - 6.7
     - 88
   * - crossing clk_h to clk_f
     - 0
     - 533
     - 0
     - 333
     - 6
     - 0
     - 872
     - 24.8%
     - 82.7
     - 526
   * - crossing clk_h to clk_q
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0.1%
     - 0.1
     - 2
   * - crossing clk_q to clk_f
     - 0
     - 421
     - 0
     - 315
     - 1
     - 0
     - 737
     - 20.9%
     - 63.9
     - 408
   * - crossing clk_q to clk_h
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - memory inputs
     - 8
     - 0
     - 0
     - 0
     - 0
     - 0
     - 8
     - 0.2%
     - 0.6
     - 4
   * - scan SI
     - 0
     - 321
     - 3
     - 29
     - 36
     - 2
     - 391
     - 11.1%
     - 24.7
     - 379
   * - ports fc_
     - 0
     - 801
     - 189
     - 2
     - 0
     - 23
     - 1,015
     - 28.9%
     - 84.3
     - 509
   * - ports dsc_
     - 0
     - 160
     - 1
     - 56
     - 4
     - 4
     - 225
     - 6.4%
     - 18.6
     - 131
   * - ports ib_
     - 0
     - 7
     - 4
     - 0
     - 0
     - 0
     - 11
     - 0.3%
     - 0.9
     - 5
   * - ports ring_
     - 0
     - 16
     - 22
     - 0
     - 0
     - 8
     - 46
     - 1.3%
     - 3.2
     - 37
   * - ports other
     - 0
     - 0
     - 6
     - 2
     - 0
     - 1
     - 9
     - 0.3%
     - 0.8
     - 5
   * - ring
     - 0
     - 0
     - 3
     - 0
     - 0
     - 1
     - 4
     - 0.1%
     - 0.3
     - 4
   * - all
     - 8
     - 2,319
     - 281
     - 759
     - 73
     - 78
     - 3,518
     - 100%
     - 293.6
     - 2,184
