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
     - 117
     - 0
     - 119
     - 6.0%
     - 7.4
     - 118
   * - within clk_h
     - 0
     - 4
     - 305
     - 0
     - 309
     - 15.6%
     - 21.1
     - 304
   * - within clk_q
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.1%
     - 0.1
     - 1
   * - crossing clk_f to clk_h
     - 0
     - 0
     - 3
     - 2
     - 5
     - 0.3%
     - 0.3
     - 3
   * - crossing clk_f to clk_q
     - 0
     - 0
     - 93
     - 124
     - 217
     - 11.0%
     - 13.6
     - 156
   * - crossing clk_h to clk_f
     - 0
     - 14
     - 412
     - 0
     - 426
     - 21.6%
     - 33.5
     - 417
   * - crossing clk_q to clk_f
     - 0
     - 4
     - 178
     - 0
     - 182
     - 9.2%
     - 12.6
     - 180
   * - crossing clk_q to clk_h
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.1%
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
     - 154
     - 16
     - 170
     - 8.6%
     - 11.5
     - 170
   * - ports fc_
     - 0
     - 16
     - 322
     - 27
     - 365
     - 18.5%
     - 30.1
     - 357
   * - ports dsc_
     - 0
     - 3
     - 96
     - 0
     - 99
     - 5.0%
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
     - 18
     - 26
     - 44
     - 2.2%
     - 2.6
     - 36
   * - ports other
     - 0
     - 0
     - 0
     - 2
     - 2
     - 0.1%
     - 0.2
     - 2
   * - all
     - 28
     - 43
     - 1,708
     - 197
     - 1,976
     - 100%
     - 145.3
     - 1,861
