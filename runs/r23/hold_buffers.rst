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
     - budget
   * - within clk_f
     - 0
     - 2
     - 117
     - 0
     - 119
     - 6.0%
     - 7.4
     - 118
     - 150
   * - within clk_h
     - 0
     - 4
     - 305
     - 0
     - 309
     - 15.6%
     - 21.1
     - 304
     - 330
   * - within clk_q
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.1%
     - 0.1
     - 1
     - 10
   * - within clk_ring
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.0%
     - 0.0
     - 0
     - 10
   * - crossing clk_f to clk_h
     - 0
     - 0
     - 3
     - 2
     - 5
     - 0.3%
     - 0.3
     - 3
     - 10
   * - crossing clk_f to clk_q
     - 0
     - 0
     - 93
     - 124
     - 217
     - 11.0%
     - 13.6
     - 156
     - 240
   * - crossing clk_h to clk_f
     - 0
     - 14
     - 412
     - 0
     - 426
     - 21.6%
     - 33.5
     - 417
     - 450
   * - crossing clk_h to clk_q
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.0%
     - 0.0
     - 0
     - 10
   * - crossing clk_q to clk_f
     - 0
     - 4
     - 178
     - 0
     - 182
     - 9.2%
     - 12.6
     - 180
     - 200
   * - crossing clk_q to clk_h
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.1%
     - 0.1
     - 1
     - 10
   * - memory inputs
     - 28
     - 0
     - 0
     - 0
     - 28
     - 1.4%
     - 2.0
     - 14
     - 30
   * - scan SI
     - 0
     - 0
     - 154
     - 16
     - 170
     - 8.6%
     - 11.5
     - 170
     - 200
   * - scan_en
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.0%
     - 0.0
     - 0
     - 0
   * - ports fc_
     - 0
     - 16
     - 322
     - 27
     - 365
     - 18.5%
     - 30.1
     - 357
     - 380
   * - ports dsc_
     - 0
     - 3
     - 96
     - 0
     - 99
     - 5.0%
     - 9.5
     - 98
     - 110
   * - ports ib_
     - 0
     - 0
     - 8
     - 0
     - 8
     - 0.4%
     - 0.6
     - 4
     - 10
   * - ports ring_
     - 0
     - 0
     - 18
     - 26
     - 44
     - 2.2%
     - 2.6
     - 36
     - 50
   * - ports other
     - 0
     - 0
     - 0
     - 2
     - 2
     - 0.1%
     - 0.2
     - 2
     - 10
   * - ring
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.0%
     - 0.0
     - 0
     - 10
   * - all
     - 28
     - 43
     - 1,708
     - 197
     - 1,976
     - 100%
     - 145.3
     - 1,861
     - 2,000
