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
     - 142
     - 0
     - 142
     - 6.3%
     - 8.7
     - 142
   * - within clk_h
     - 0
     - 6
     - 303
     - 0
     - 309
     - 13.8%
     - 21.1
     - 303
   * - within clk_q
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0.0%
     - 0.1
     - 1
   * - crossing clk_f to clk_h
     - 0
     - 0
     - 3
     - 2
     - 5
     - 0.2%
     - 0.3
     - 3
   * - crossing clk_f to clk_q
     - 0
     - 0
     - 99
     - 118
     - 217
     - 9.7%
     - 13.6
     - 156
   * - crossing clk_h to clk_f
     - 0
     - 52
     - 398
     - 0
     - 450
     - 20.1%
     - 34.8
     - 421
   * - crossing clk_q to clk_f
     - 0
     - 10
     - 177
     - 0
     - 187
     - 8.3%
     - 13.0
     - 182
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
     - 1.2%
     - 2.0
     - 14
   * - scan SI
     - 0
     - 1
     - 377
     - 16
     - 394
     - 17.6%
     - 26.0
     - 392
   * - ports fc_
     - 0
     - 8
     - 322
     - 23
     - 353
     - 15.7%
     - 29.3
     - 348
   * - ports dsc_
     - 0
     - 2
     - 96
     - 0
     - 98
     - 4.4%
     - 9.4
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
     - 20
     - 26
     - 46
     - 2.1%
     - 2.7
     - 39
   * - ports other
     - 0
     - 0
     - 0
     - 2
     - 2
     - 0.1%
     - 0.2
     - 2
   * - ring
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0.0%
     - 0.1
     - 1
   * - all
     - 28
     - 79
     - 1,947
     - 188
     - 2,242
     - 100%
     - 162.1
     - 2,107
