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
     - 2
     - 120
     - 0
     - 122
     - 6.0%
     - 7.6
     - 121
   * - within clk_h
     - 0
     - 4
     - 314
     - 0
     - 318
     - 15.7%
     - 21.6
     - 312
   * - within clk_q
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - within clk_ring
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0.0%
     - 0.1
     - 1
   * - crossing clk_f to clk_h
     - 0
     - 0
     - 3
     - 0
     - 3
     - 0.1%
     - 0.2
     - 3
   * - crossing clk_f to clk_q
     - 0
     - 0
     - 96
     - 18
     - 114
     - 5.6%
     - 7.0
     - 114
   * - crossing clk_h to clk_f
     - 0
     - 8
     - 410
     - 101
     - 519
     - 25.7%
     - 38.6
     - 431
   * - crossing clk_q to clk_f
     - 0
     - 4
     - 176
     - 65
     - 245
     - 12.1%
     - 16.2
     - 233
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
     - 1.4%
     - 2.0
     - 14
   * - scan SI
     - 0
     - 0
     - 155
     - 16
     - 171
     - 8.5%
     - 11.6
     - 171
   * - ports fc_
     - 0
     - 14
     - 330
     - 0
     - 344
     - 17.0%
     - 29.2
     - 337
   * - ports dsc_
     - 0
     - 3
     - 96
     - 0
     - 99
     - 4.9%
     - 9.5
     - 98
   * - ports ib_
     - 0
     - 0
     - 8
     - 0
     - 8
     - 0.4%
     - 0.6
     - 4
   * - ports ring_
     - 0
     - 0
     - 19
     - 21
     - 40
     - 2.0%
     - 2.4
     - 32
   * - ports other
     - 0
     - 0
     - 0
     - 3
     - 3
     - 0.1%
     - 0.2
     - 2
   * - ring
     - 0
     - 0
     - 0
     - 3
     - 3
     - 0.1%
     - 0.2
     - 3
   * - all
     - 28
     - 35
     - 1,729
     - 228
     - 2,020
     - 100%
     - 147.2
     - 1,878
