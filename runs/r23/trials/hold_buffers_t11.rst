.. list-table::
   :header-rows: 1

   * - class
     - 3_3_repair
     - 4_2_timing
     - 5_2_route
     - 5_3_shift
     - buffers
     - share
     - area (um2)
     - chains
   * - within clk_f
     - 0
     - 0
     - 141
     - 0
     - 141
     - 5.6%
     - 8.7
     - 141
   * - within clk_h
     - 0
     - 6
     - 303
     - 0
     - 309
     - 12.3%
     - 21.1
     - 303
   * - within clk_q
     - 0
     - 0
     - 1
     - 1
     - 2
     - 0.1%
     - 0.1
     - 2
   * - crossing clk_f to clk_h
     - 0
     - 0
     - 1
     - 4
     - 5
     - 0.2%
     - 0.3
     - 4
   * - crossing clk_f to clk_q
     - 0
     - 0
     - 0
     - 156
     - 156
     - 6.2%
     - 11.6
     - 156
   * - crossing clk_h to clk_f
     - 0
     - 52
     - 503
     - 0
     - 555
     - 22.1%
     - 50.0
     - 503
   * - crossing clk_q to clk_f
     - 0
     - 10
     - 332
     - 0
     - 342
     - 13.6%
     - 27.2
     - 316
   * - crossing clk_q to clk_h
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - memory inputs
     - 28
     - 0
     - 0
     - 0
     - 28
     - 1.1%
     - 2.0
     - 14
   * - scan SI
     - 0
     - 1
     - 379
     - 16
     - 396
     - 15.8%
     - 26.1
     - 394
   * - ports fc_
     - 0
     - 8
     - 46
     - 366
     - 420
     - 16.7%
     - 31.9
     - 378
   * - ports dsc_
     - 0
     - 2
     - 95
     - 0
     - 97
     - 3.9%
     - 9.2
     - 97
   * - ports ib_
     - 0
     - 0
     - 8
     - 0
     - 8
     - 0.3%
     - 0.6
     - 4
   * - ports ring_
     - 0
     - 0
     - 20
     - 25
     - 45
     - 1.8%
     - 2.6
     - 37
   * - ports other
     - 0
     - 0
     - 0
     - 3
     - 3
     - 0.1%
     - 0.2
     - 2
   * - all
     - 28
     - 79
     - 1,830
     - 571
     - 2,508
     - 100%
     - 192.0
     - 2,352
